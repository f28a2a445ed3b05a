include = ["signoff/elvas_rc.limits.toml", "signoff/elvas_rc.power.toml"]
design = "design.json"

# The top holds five partitions and 52 SRAMs, so every tool gets three
# times its usual time
patience = 3

# Flow variants of the final databases, and the top's stage
[vars]
bank_variant = "eco"
front_variant = "eco"
top_variant = "base"
stage = "6_final"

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

# Inputs that the design reads only in part
[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]", "reg_addr[0]", "reg_addr[1]"]
reason = "every read is a single beat, so each beat is the last; only RRESP[1] tells an error (SLVERR or DECERR) from OKAY or EXOKAY; the register port takes word addresses, so the byte offset is unused"

# Outputs that the design holds constant
[[allow]]
what = "constant_output"
names = ["axi_arburst[0]", "axi_arburst[1]", "axi_arlen[0]", "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]"]
reason = "every read is one 32-byte beat of an INCR burst (ARLEN 0, ARSIZE 5, ARBURST 1), so these fields are tied at the top"

# Crossings between the register port and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.access_req", "u_reg_core.access_ack"]
reason = "request and acknowledge of the held register access, each through a two-stage rc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_addr", "u_reg_port.access_wdata", "u_reg_port.access_we"]
reason = "held access words, stable from before the request toggles until the acknowledge returns; the core reads them only once its synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.access_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read data held by the core until the next request; the port loads it on its synchronized acknowledge"

# Resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asserted asynchronously and released through u_reset.u_core_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "register port reset, asserted asynchronously and released through u_reset.u_reg_sync"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains (126 to 186) are stitched after global placement, and the flops are swapped to scan flops after the floorplan"

[files]
synth = "build/elvas_rc/results/asap7/elvas_rc/base/1_2_yosys.v"
odb = "build/elvas_rc/results/asap7/elvas_rc/$top_variant/$stage.odb"
gds = "build/elvas_rc/results/asap7/elvas_rc/$top_variant/6_final.gds"
