// Unknown BIST fail output

module reset_x_output;

  // force bist_fail unknown once the power-on reset has ended
  initial begin
    #300;
    force reset_tb.bist_fail = 1'bx;
  end

endmodule
