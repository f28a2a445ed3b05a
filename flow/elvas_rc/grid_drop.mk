# Top grid static drop

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

GRID_DROP_VARIANT ?= base
GRID_DROP_SIGNOFF ?= build/elvas_rc/signoff-full
GRID_DROP_RESULTS ?= build/elvas_rc/results/asap7/elvas_rc/$(GRID_DROP_VARIANT)
GRID_DROP_VIEWS ?= build/elvas_rc/views
GRID_DROP_POWER ?= signoff/elvas_rc.power.toml
GRID_DROP_BANK_REPORT ?= build/rc_bank/signoff-full/report.json
GRID_DROP_FRONT_REPORT ?= build/rc_front/signoff-full/report.json
GRID_DROP_DIR ?= build/grid_drop/$(GRID_DROP_VARIANT)
# The routed variant's constraints; an ECO variant keeps them as 6_1_fill.sdc
GRID_DROP_SDC ?= $(firstword $(wildcard $(GRID_DROP_RESULTS)/6_final.sdc $(GRID_DROP_RESULTS)/6_1_fill.sdc) \
  $(GRID_DROP_RESULTS)/6_final.sdc)
# The top cells' power from sign-off's power check of the same run (the
# workload's activity); empty for STA's default activity
GRID_DROP_INSTANCE_POWER ?= $(GRID_DROP_SIGNOFF)/power/instances.tsv
GRID_DROP_NETS ?= VDD VSS
GRID_DROP_PIECE_UM ?= 4.32
GRID_DROP_LIMIT_PCT = 2.0

.PHONY: elvas_rc-grid-drop elvas_rc-grid-drop-fault

# Drop of the top's own grid, with every partition's current drawn along its
# M6 supply pins. The run passes only on its last line.
elvas_rc-grid-drop:
	mkdir -p $(GRID_DROP_DIR)
	@echo "Grid drop: $(GRID_DROP_RESULTS), parasitics of $(GRID_DROP_SIGNOFF), bumps of $(GRID_DROP_POWER)"
	python3 -c 'import sys, tomllib; power = tomllib.load(open(sys.argv[1], "rb"))["power"]; \
	  [print(net, *point) for net in sys.argv[2:] for point in power["sources"][net]]' \
	  $(GRID_DROP_POWER) $(GRID_DROP_NETS) > $(GRID_DROP_DIR)/sources.txt
	@echo "Grid drop: $$(wc -l < $(GRID_DROP_DIR)/sources.txt) bumps for $(GRID_DROP_NETS)"
	@def=$(GRID_DROP_RESULTS)/6_final.def; \
	if [ ! -f $$def ] || [ $$def -ot $(GRID_DROP_RESULTS)/6_final.odb ]; then \
	  echo "Grid drop: writing the DEF from $(GRID_DROP_RESULTS)/6_final.odb"; \
	  echo "read_db $(GRID_DROP_RESULTS)/6_final.odb; write_def $(GRID_DROP_DIR)/6_final.def" | \
	    openroad -no_init -no_splash -threads 1 -exit || exit 1; \
	  test -s $(GRID_DROP_DIR)/6_final.def || exit 1; \
	else ln -sf $(abspath $$def) $(GRID_DROP_DIR)/6_final.def; fi
	{ PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(GRID_DROP_VIEWS) WORK_DIR=$(GRID_DROP_DIR) \
	  DEF=$(GRID_DROP_DIR)/6_final.def SDC=$(GRID_DROP_SDC) INSTANCE_POWER=$(GRID_DROP_INSTANCE_POWER) \
	  SPEF=$(GRID_DROP_SIGNOFF)/parasitics/TT.spef SOURCES=$(GRID_DROP_DIR)/sources.txt \
	  PARTITION_REPORTS="rc_bank $(abspath $(GRID_DROP_BANK_REPORT)) rc_front $(abspath $(GRID_DROP_FRONT_REPORT))" \
	  NETS="$(GRID_DROP_NETS)" PIECE_UM=$(GRID_DROP_PIECE_UM) LIMIT_PCT=$(GRID_DROP_LIMIT_PCT) \
	  /usr/bin/time -f "Grid drop: %e s, peak %M kB" \
	  openroad -no_init -no_splash -threads 1 -exit flow/elvas_rc/grid_drop.tcl 2>&1; \
	  echo $$? > $(GRID_DROP_DIR)/status; } | tee $(GRID_DROP_DIR)/grid_drop.log
	@grep -E '^(Grid drop:|FAIL|VDD|VSS|Grid drop at)' $(GRID_DROP_DIR)/grid_drop.log > $(GRID_DROP_DIR)/summary.txt || true
	test "$$(cat $(GRID_DROP_DIR)/status)" = 0
	test "$$(grep -v '^Grid drop: [0-9.]* s, peak' $(GRID_DROP_DIR)/grid_drop.log | tail -n 1)" = "GRID DROP PASS"

# Show that the check fails on a grid fed at only a few bumps. It must reach
# its own verdict with the drop over the limit, so an error does not count.
GRID_DROP_FAULT_DIR = build/grid_drop/fault
elvas_rc-grid-drop-fault:
	! $(MAKE) --no-print-directory -f flow/elvas_rc/grid_drop.mk elvas_rc-grid-drop \
	  GRID_DROP_POWER=tests/cases/grid_drop_sparse_feed.toml GRID_DROP_DIR=$(GRID_DROP_FAULT_DIR) GRID_DROP_NETS=VDD
	! grep -q 'cannot run' $(GRID_DROP_FAULT_DIR)/grid_drop.log
	grep -q '^FAIL VDD .* over 2.0%' $(GRID_DROP_FAULT_DIR)/grid_drop.log
	grep -qx 'GRID DROP FAIL' $(GRID_DROP_FAULT_DIR)/grid_drop.log
	@echo "Grid drop fault: four bumps fail the check as they must"

# Show that the check stops on a power file that misses the top's cells: a
# copy of sign-off's file cut to its first 100 instances must end the run
# with 'no power for' and GRID DROP FAIL
GRID_DROP_POWER_FAULT_DIR = build/grid_drop/power-fault
.PHONY: elvas_rc-grid-drop-power-fault
elvas_rc-grid-drop-power-fault:
	mkdir -p $(GRID_DROP_POWER_FAULT_DIR)
	head -n 101 $(GRID_DROP_INSTANCE_POWER) > $(GRID_DROP_POWER_FAULT_DIR)/instances.tsv
	! $(MAKE) --no-print-directory -f flow/elvas_rc/grid_drop.mk elvas_rc-grid-drop \
	  GRID_DROP_INSTANCE_POWER=$(GRID_DROP_POWER_FAULT_DIR)/instances.tsv GRID_DROP_DIR=$(GRID_DROP_POWER_FAULT_DIR)
	grep -q '^Grid drop: cannot run: no power for ' $(GRID_DROP_POWER_FAULT_DIR)/grid_drop.log
	grep -qx 'GRID DROP FAIL' $(GRID_DROP_POWER_FAULT_DIR)/grid_drop.log
	@echo "Grid drop power fault: a power file without the top's cells stops the check as it must"
