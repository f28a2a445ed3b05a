include = "signoff/rc_front.limits.toml"
design = "designs/rc_front.json"

# A timing ECO on the routed database is the variant eco (-D variant=eco)
[vars]
stage = "6_final"
variant = "base"

[[mode]]
name = "func"
sdc = ["flow/rc_front/func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/rc_front/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rc_front/shift.sdc"]

# Port budgets: 650 ps of each cycle outside the partition
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The top's bench also holds the banks, whose data SRAMs need their model
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Reads are single 32-byte INCR beats, so these AXI fields are fixed
[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_arlen", "axi_arsize"]
reason = "every read is one 32-byte INCR beat: ARLEN 0, ARSIZE 3'b101, ARBURST 2'b01"

# Reserved request bits, and a test control that only the top's reset synchronizers use
[[allow]]
what = "unread_input"
names = ["req_data[46]", "req_data[47]", "req_data[48]", "req_data[49]", "req_data[50]", "req_data[51]", "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]", "test_mode"]
reason = "request bits 63:46 are reserved and ignored; test_mode acts only at the top, whose synchronizers are the only ones with a reset bypass"

[files]
synth = "build/rc_front/results/asap7/rc_front/base/1_2_yosys.v"
odb = "build/rc_front/results/asap7/rc_front/$variant/$stage.odb"
gds = "build/rc_front/results/asap7/rc_front/$variant/6_final.gds"
