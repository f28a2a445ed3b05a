# Gate-level checks of the netlists

# Netlists under test. Until the top has a final netlist, one is written
# from its most advanced database.
CHECK_BANK_NETLIST ?= build/rc_bank/results/asap7/rc_bank/eco/6_final.v
CHECK_FRONT_VARIANT ?= eco
CHECK_FRONT_NETLIST ?= build/rc_front/results/asap7/rc_front/$(CHECK_FRONT_VARIANT)/6_final.v
CHECK_TOP_VARIANT ?= base
CHECK_TOP_RESULTS = build/elvas_rc/results/asap7/elvas_rc/$(CHECK_TOP_VARIANT)
CHECK_TOP_ODB ?= $(lastword $(CHECK_TOP_RESULTS)/3_place.odb $(wildcard $(CHECK_TOP_RESULTS)/4_cts.odb $(CHECK_TOP_RESULTS)/5_route.odb))
CHECK_TOP_WRITTEN = build/checks/elvas_rc_$(basename $(notdir $(CHECK_TOP_ODB))).v
CHECK_TOP_NETLIST ?= $(firstword $(wildcard $(CHECK_TOP_RESULTS)/6_final.v) $(CHECK_TOP_WRITTEN))
CHECK_NETLISTS = $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST) $(CHECK_FRONT_NETLIST)

# Cell and SRAM models
CHECK_CELLS = build/checks/cells.v
CHECK_MODELS = $(CHECK_CELLS) checks/models/ICGx1_ASAP7_75t_R.v checks/models/ICGx1_flavours.v
CHECK_X_SRAMS = checks/models/fakeram7_64x28.v checks/models/fakeram_256x128.v checks/models/fakeram7_64x256.v
CHECK_BENCH_SRAMS = tb/models/fakeram7_64x28.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv
CHECK_MAP = doc/scan_map.csv

# BIST runs: every SRAM passes, then one fault in an SRAM of each type
CHECK_BIST_FAULTS = sa1:u_bank2.u_tag1,tf:u_bank1.u_data6,fall_down:u_front.u_mtag1,af:u_front.u_mdata0

.PHONY: checks check-scan check-scan-map check-scan-trace check-scan-bank check-scan-front check-scan-top check-scan-fault \
  check-reset check-reset-netlist check-reset-fault check-bist check-bist-fault

checks: check-scan check-reset check-reset-netlist check-bist

$(CHECK_CELLS):
	mkdir -p build/checks
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CELLS=$@ yosys -q -c checks/cells.tcl

$(CHECK_TOP_WRITTEN): $(wildcard $(CHECK_TOP_ODB))
	mkdir -p build/checks
	ODB=$(CHECK_TOP_ODB) NETLIST=$@ openroad -no_init -exit checks/write_netlist.tcl

# Scan map, traced from the netlists
check-scan-map: $(CHECK_CELLS) $(CHECK_NETLISTS)
	python3 -B checks/scan_map.py --bank $(CHECK_BANK_NETLIST) --front $(CHECK_FRONT_NETLIST) --top $(CHECK_TOP_NETLIST) \
	  --models $(CHECK_MODELS) $(CHECK_X_SRAMS) --out $(CHECK_MAP)

# Scan shift through every chain of each level
check-scan: check-scan-bank check-scan-front check-scan-top
	@echo "CHECK SCAN PASS"

check-scan-trace: $(CHECK_CELLS) $(CHECK_NETLISTS)
	python3 -B checks/scan_map.py --bank $(CHECK_BANK_NETLIST) --front $(CHECK_FRONT_NETLIST) --top $(CHECK_TOP_NETLIST) \
	  --models $(CHECK_MODELS) $(CHECK_X_SRAMS) --out build/checks/scan_map.csv --against $(CHECK_MAP)

check-scan-bank: check-scan-trace
	python3 -B checks/scan_shift.py --level rc_bank --netlists $(CHECK_BANK_NETLIST) \
	  --models $(CHECK_MODELS) $(CHECK_X_SRAMS) --map build/checks/scan_map.csv --work build/checks/scan_rc_bank

check-scan-front: check-scan-trace
	python3 -B checks/scan_shift.py --level rc_front --netlists $(CHECK_FRONT_NETLIST) \
	  --models $(CHECK_MODELS) $(CHECK_X_SRAMS) --map build/checks/scan_map.csv --work build/checks/scan_rc_front

check-scan-top: check-scan-trace
	python3 -B checks/scan_shift.py --level elvas_rc --netlists $(CHECK_NETLISTS) \
	  --models $(CHECK_MODELS) $(CHECK_X_SRAMS) --map build/checks/scan_map.csv --work build/checks/scan_elvas_rc

# A bank chain cut in a copy of the netlist, held to the kept map: must fail
check-scan-fault: $(CHECK_CELLS) $(CHECK_BANK_NETLIST)
	mkdir -p build/checks/fault
	python3 -B checks/netlist_edit.py --case tests/cases/scan_cut_chain.txt --netlist $(CHECK_BANK_NETLIST) \
	  --models $(CHECK_MODELS) $(CHECK_X_SRAMS) --out build/checks/fault/rc_bank_cut.v
	python3 -B checks/scan_shift.py --level rc_bank --netlists build/checks/fault/rc_bank_cut.v \
	  --models $(CHECK_MODELS) $(CHECK_X_SRAMS) --map $(CHECK_MAP) --work build/checks/fault/scan

# No control output unknown after any reset, on the RTL and on the netlists
check-reset:
	python3 -B checks/reset_check.py --name rtl --models checks/models/ICGx1_ASAP7_75t_R.v $(CHECK_X_SRAMS) \
	  --work build/checks/reset_rtl

check-reset-netlist: $(CHECK_CELLS) $(CHECK_NETLISTS)
	python3 -B checks/reset_check.py --name netlist --netlists $(CHECK_NETLISTS) --models $(CHECK_MODELS) $(CHECK_X_SRAMS) \
	  --work build/checks/reset_netlist

# An unknown forced on bist_fail after reset: must fail
check-reset-fault:
	python3 -B checks/reset_check.py --name rtl --models checks/models/ICGx1_ASAP7_75t_R.v $(CHECK_X_SRAMS) \
	  --extra tests/cases/reset_x_output.v --work build/checks/fault/reset

# At-speed BIST of the testbench on the netlists (zero delay, 1.0 GHz and 200 MHz)
check-bist: $(CHECK_CELLS) $(CHECK_NETLISTS)
	python3 -B checks/bist_gate.py --netlists $(CHECK_NETLISTS) --models $(CHECK_MODELS) $(CHECK_BENCH_SRAMS) \
	  --work build/checks/bist --run "+test=bist +seed=6" \
	  --run "+test=bist_fault +seed=7 +fault=$(CHECK_BIST_FAULTS)"

# Two bank SRAMs that trade names, so the fault is reported on the wrong instance: must fail
check-bist-fault: $(CHECK_CELLS) $(CHECK_NETLISTS)
	mkdir -p build/checks/fault
	python3 -B checks/netlist_edit.py --case tests/cases/bist_swap_sram.txt --netlist $(CHECK_BANK_NETLIST) \
	  --out build/checks/fault/rc_bank_swap.v
	python3 -B checks/bist_gate.py --netlists $(CHECK_TOP_NETLIST) build/checks/fault/rc_bank_swap.v $(CHECK_FRONT_NETLIST) \
	  --models $(CHECK_MODELS) $(CHECK_BENCH_SRAMS) --work build/checks/fault/bist \
	  --run "+test=bist_fault +seed=7 +fault=sa1:u_bank0.u_data1"
