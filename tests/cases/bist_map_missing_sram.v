// BIST map fault case: the three levels with every SRAM macro but bank
// data SRAM 7, so the map must find 48 SRAMs and fail

module elvas_rc (clk);
  input clk;
  rc_bank u_bank0 (.clk(clk));
  rc_bank u_bank1 (.clk(clk));
  rc_bank u_bank2 (.clk(clk));
  rc_bank u_bank3 (.clk(clk));
  rc_front u_front (.clk(clk));
endmodule

module rc_bank (clk);
  input clk;
  fakeram7_64x28 \u_tag0.u_ram  (.clk(clk));
  fakeram7_64x28 \u_tag1.u_ram  (.clk(clk));
  fakeram7_64x28 \u_tag2.u_ram  (.clk(clk));
  fakeram7_64x28 \u_tag3.u_ram  (.clk(clk));
  fakeram_256x128 \u_data0.u_ram  (.clk(clk));
  fakeram_256x128 \u_data1.u_ram  (.clk(clk));
  fakeram_256x128 \u_data2.u_ram  (.clk(clk));
  fakeram_256x128 \u_data3.u_ram  (.clk(clk));
  fakeram_256x128 \u_data4.u_ram  (.clk(clk));
  fakeram_256x128 \u_data5.u_ram  (.clk(clk));
  fakeram_256x128 \u_data6.u_ram  (.clk(clk));
endmodule

module rc_front (clk);
  input clk;
  fakeram7_64x28 \u_mtag0.u_ram  (.clk(clk));
  fakeram7_64x28 \u_mtag1.u_ram  (.clk(clk));
  fakeram7_64x256 \u_mdata0.u_ram  (.clk(clk));
  fakeram7_64x256 \u_mdata1.u_ram  (.clk(clk));
endmodule
