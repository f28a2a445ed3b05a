include = "signoff/rc_front.limits.toml"
design = "designs/rc_front.json"

[vars]
stage = "6_final"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[files]
synth = "build/rc_front/results/asap7/rc_front/base/1_2_yosys.v"
odb = "build/rc_front/results/asap7/rc_front/base/$stage.odb"
gds = "build/rc_front/results/asap7/rc_front/base/6_final.gds"
