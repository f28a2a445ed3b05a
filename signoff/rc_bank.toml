include = "signoff/rc_bank.limits.toml"
design = "designs/rc_bank.json"

# A timing ECO on the routed database is the variant eco (-D variant=eco)
[vars]
stage = "6_final"
variant = "base"

[[mode]]
name = "func"
sdc = ["flow/rc_bank/func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/rc_bank/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rc_bank/shift.sdc"]

# Port budgets: 650 ps of each cycle outside the partition, 500 ps for the
# lookups, whose set is used in the cycle it arrives
[[timing.port]]
name = "lk_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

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
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The top's bench also holds the front end, whose metadata SRAMs need their model
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# A test control that only the top's reset synchronizers use
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode acts only at the top, whose synchronizers are the only ones with a reset bypass"

[files]
synth = "build/rc_bank/results/asap7/rc_bank/base/1_2_yosys.v"
odb = "build/rc_bank/results/asap7/rc_bank/$variant/$stage.odb"
gds = "build/rc_bank/results/asap7/rc_bank/$variant/6_final.gds"
