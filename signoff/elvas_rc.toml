include = ["signoff/elvas_rc.limits.toml", "signoff/elvas_rc.power.toml"]
design = "design.json"

# Flow variants of the partitions' final databases
[vars]
bank_variant = "base"
front_variant = "base"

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

# The partitions' views and sign-off runs
[[macro]]
name = "rc_bank"
lef = "build/elvas_rc/views/rc_bank.lef"
gds = "build/rc_bank/results/asap7/rc_bank/$bank_variant/6_final.gds"
lib = { slow = "build/elvas_rc/views/rc_bank_slow.lib", typical = "build/elvas_rc/views/rc_bank_typical.lib", fast = "build/elvas_rc/views/rc_bank_fast.lib" }
report = "build/rc_bank/signoff-full/report.json"

[[macro]]
name = "rc_front"
lef = "build/elvas_rc/views/rc_front.lef"
gds = "build/rc_front/results/asap7/rc_front/$front_variant/6_final.gds"
lib = { slow = "build/elvas_rc/views/rc_front_slow.lib", typical = "build/elvas_rc/views/rc_front_typical.lib", fast = "build/elvas_rc/views/rc_front_fast.lib" }
report = "build/rc_front/signoff-full/report.json"

[files]
synth = "build/elvas_rc/results/asap7/elvas_rc/base/1_2_yosys.v"
odb = "build/elvas_rc/results/asap7/elvas_rc/base/6_final.odb"
gds = "build/elvas_rc/results/asap7/elvas_rc/base/6_final.gds"
