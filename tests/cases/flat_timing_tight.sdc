# Functional constraints with 600 ps of setup uncertainty, which the flat
# timing run must report as a setup failure
source flow/elvas_rc/func.sdc
set_clock_uncertainty -setup 600 [get_clocks clk]
