# Hand-off views of every level

HANDOFF_MK := $(lastword $(MAKEFILE_LIST))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func bist shift

# Final database and sign-off run of each level
ELVAS_RC_HANDOFF_VARIANT ?= eco
HANDOFF_VARIANT_rc_bank ?= eco
HANDOFF_VARIANT_rc_front ?= eco
HANDOFF_VARIANT_elvas_rc ?= $(ELVAS_RC_HANDOFF_VARIANT)
HANDOFF_RESULTS_rc_bank ?= build/rc_bank/results/asap7/rc_bank/$(HANDOFF_VARIANT_rc_bank)
HANDOFF_RESULTS_rc_front ?= build/rc_front/results/asap7/rc_front/$(HANDOFF_VARIANT_rc_front)
HANDOFF_RESULTS_elvas_rc ?= build/elvas_rc/results/asap7/elvas_rc/$(HANDOFF_VARIANT_elvas_rc)
HANDOFF_SIGNOFF_rc_bank ?= $(or $(SIGNOFF_OUT_rc_bank),build/rc_bank/signoff-full)
HANDOFF_SIGNOFF_rc_front ?= $(or $(SIGNOFF_OUT_rc_front),build/rc_front/signoff-full)
HANDOFF_SIGNOFF_elvas_rc ?= $(or $(ELVAS_RC_SIGNOFF),build/elvas_rc/signoff-full)

# The top's abstract leaves its notch open, and its timing views read the
# partitions' views of the same corner
HANDOFF_LEF_ENV_elvas_rc = NOTCH=1
HANDOFF_PARTITIONS_elvas_rc = rc_bank rc_front

.PHONY: handoff handoff-rc_bank handoff-rc_front handoff-elvas_rc handoff-fault
handoff: handoff-rc_bank handoff-rc_front handoff-elvas_rc
handoff-elvas_rc: handoff-rc_bank handoff-rc_front

# Write the abstract and one Liberty per corner from the final database,
# each in a session of its own, then collect every view with its manifest.
# Every step runs even when one fails, so that the manifest check lists all
# that is missing, and the target then fails.
define handoff_rules
handoff-$(1):
	@echo "Handoff $(1): $(HANDOFF_RESULTS_$(1))/6_final.odb, sign-off run $(HANDOFF_SIGNOFF_$(1))"
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/work/$(1)
	mkdir -p $(HANDOFF_DIR)/work/$(1)
	status=0; \
	LEVEL=$(1) ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb VIEW_DIR=$(HANDOFF_DIR)/work/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(HANDOFF_LEF_ENV_$(1)) openroad -threads $(HANDOFF_THREADS) -no_init -exit flow/lib/handoff.tcl || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  echo "Handoff $(1): timing view at $$$$corner"; \
	  LEVEL=$(1) ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb VIEW_DIR=$(HANDOFF_DIR)/work/$(1) CORNER=$$$$corner \
	    SDC=flow/$(1)/func.sdc SPEF=$(HANDOFF_SIGNOFF_$(1))/parasitics/$$$$corner.spef \
	    PARTITION_LIBS="$(foreach p,$(HANDOFF_PARTITIONS_$(1)),$(HANDOFF_DIR)/$(p)/$(p)_$$$$corner.lib)" \
	    PLATFORM_DIR=$(PLATFORM_DIR) openroad -threads $(HANDOFF_THREADS) -no_init -exit flow/lib/handoff.tcl || status=1; \
	done; \
	python3 -B checks/handoff_manifest.py --level $(1) --out $(HANDOFF_DIR)/$(1) \
	  --database $(HANDOFF_RESULTS_$(1))/6_final.odb --signoff $(HANDOFF_SIGNOFF_$(1)) \
	  --view $(1).gds $(HANDOFF_RESULTS_$(1))/6_final.gds $(HANDOFF_RESULTS_$(1)) \
	  --view $(1).lef $(HANDOFF_DIR)/work/$(1)/$(1).lef $(HANDOFF_RESULTS_$(1)) \
	  $(foreach corner,$(HANDOFF_CORNERS),--view $(1)_$(corner).lib $(HANDOFF_DIR)/work/$(1)/$(1)_$(corner).lib \
	    $(HANDOFF_RESULTS_$(1))+$(HANDOFF_SIGNOFF_$(1))) \
	  --view $(1).v $(HANDOFF_SIGNOFF_$(1))/layout/final.v $(HANDOFF_SIGNOFF_$(1)) \
	  $(foreach corner,$(HANDOFF_CORNERS),--view $(1)_$(corner).spef $(HANDOFF_SIGNOFF_$(1))/parasitics/$(corner).spef \
	    $(HANDOFF_SIGNOFF_$(1))) \
	  $(foreach mode,$(HANDOFF_MODES),--view $(1)_$(mode).sdc flow/$(1)/$(mode).sdc flow/$(1)) \
	  --view $(1)_port_insertion.txt $(HANDOFF_DIR)/work/$(1)/$(1)_port_insertion.txt \
	    $(HANDOFF_RESULTS_$(1))+$(HANDOFF_SIGNOFF_$(1)) \
	  || status=1; \
	exit $$$$status

endef
$(foreach level,rc_bank rc_front elvas_rc,$(eval $(call handoff_rules,$(level))))

# Show that the hand-off fails on a run with no views: the bank pointed at
# an empty folder must end in the manifest check's verdict, not in a crash
# of make itself
HANDOFF_FAULT_DIR = build/handoff-fault
handoff-fault:
	rm -rf $(HANDOFF_FAULT_DIR)
	mkdir -p $(HANDOFF_FAULT_DIR)/empty
	! $(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-rc_bank HANDOFF_DIR=$(HANDOFF_FAULT_DIR) \
	  HANDOFF_RESULTS_rc_bank=$(HANDOFF_FAULT_DIR)/empty HANDOFF_SIGNOFF_rc_bank=$(HANDOFF_FAULT_DIR)/empty \
	  > $(HANDOFF_FAULT_DIR)/handoff.log 2>&1
	grep '^handoff: rc_bank' $(HANDOFF_FAULT_DIR)/handoff.log
	grep -q '^HANDOFF FAIL rc_bank: 10 of 13 views missing or bad' $(HANDOFF_FAULT_DIR)/handoff.log
	test ! -e $(HANDOFF_FAULT_DIR)/rc_bank/manifest.csv
	@echo "Handoff fault: an empty run folder fails the hand-off as it must"

# BIST map by instance, traced from the final netlists of the hand-off's
# databases
BIST_MAP_NETLISTS ?= $(HANDOFF_RESULTS_elvas_rc)/6_final.v $(HANDOFF_RESULTS_rc_bank)/6_final.v \
  $(HANDOFF_RESULTS_rc_front)/6_final.v
BIST_MAP ?= doc/bist_map.csv
.PHONY: bist-map bist-map-fault
bist-map:
	python3 -B checks/bist_map.py --netlists $(BIST_MAP_NETLISTS) --rtl rtl --record runs/signoff.csv --out $(BIST_MAP)

# A bank netlist with one data SRAM left out: must fail on the count
bist-map-fault:
	mkdir -p $(HANDOFF_FAULT_DIR)
	! python3 -B checks/bist_map.py --netlists tests/cases/bist_map_missing_sram.v --rtl rtl --record runs/signoff.csv \
	  --out $(HANDOFF_FAULT_DIR)/bist_map.csv > $(HANDOFF_FAULT_DIR)/bist_map.log 2>&1
	cat $(HANDOFF_FAULT_DIR)/bist_map.log
	grep -q '^BIST MAP FAIL: 48 SRAMs' $(HANDOFF_FAULT_DIR)/bist_map.log
	@echo "BIST map fault: a missing SRAM fails the map as it must"
