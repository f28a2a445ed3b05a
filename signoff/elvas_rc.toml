include = "signoff/elvas_rc.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["flow/elvas_rc/func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/elvas_rc/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/elvas_rc/shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "rc_bank"

[[macro]]
name = "rc_front"

[files]
synth = "build/elvas_rc/results/asap7/elvas_rc/base/1_2_yosys.v"
odb = "build/elvas_rc/results/asap7/elvas_rc/base/6_final.odb"
gds = "build/elvas_rc/results/asap7/elvas_rc/base/6_final.gds"
