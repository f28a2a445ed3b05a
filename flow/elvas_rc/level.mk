# Elvas-RC top level stages

FLOW_HOME ?= /opt/orfs/flow
ELVAS_RC_DIR := $(abspath flow/elvas_rc)
ELVAS_RC_BUILD := $(abspath build/elvas_rc)
ELVAS_RC_RESULTS := $(ELVAS_RC_BUILD)/results/asap7/elvas_rc/base
ELVAS_RC_REPORTS := $(ELVAS_RC_BUILD)/reports/asap7/elvas_rc/base
ELVAS_RC_VIEWS := $(ELVAS_RC_BUILD)/views
ELVAS_RC_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Run one ORFS target of the top, pinned at ten threads
ELVAS_RC_CORES ?= 10
elvas_rc_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ELVAS_RC_DIR)/config.mk WORK_HOME=$(ELVAS_RC_BUILD) \
  NUM_CORES=$(ELVAS_RC_CORES) DONT_USE_CELLS='$(ELVAS_RC_DONT_USE)' $(1)

# Partition databases, latest stage first
elvas_rc_partition_db = $(firstword $(foreach stage,6_final 5_route 4_cts 3_place 3_5_place_dp,\
  $(wildcard $(abspath build/$(1)/results/asap7/$(1)/base/$(stage).odb))))

# Planned partition outlines until the partition flows set their own
ELVAS_RC_PLAN_DIE_rc_bank = 0 0 170 105
ELVAS_RC_PLAN_DIE_rc_front = 0 0 95 105
elvas_rc_partition_die = $(or $(shell sed -n 's/^export DIE_AREA *= *//p' flow/$(1)/config.mk 2>/dev/null),$(ELVAS_RC_PLAN_DIE_$(1)))

# Every RTL file, for the partitions' port lists
ELVAS_RC_RTL = rtl/rc_pkg.sv $(filter-out rtl/rc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Port share of the cycle that the partitions leave to the top
ELVAS_RC_PORT_BUDGET_PS = 650

.PHONY: elvas_rc-views elvas_rc-synth elvas_rc-floorplan elvas_rc-place elvas_rc-timing elvas_rc-image elvas_rc-early
.PHONY: elvas_rc-cts elvas_rc-grt elvas_rc-route elvas_rc-finish elvas_rc-place-resume elvas_rc-flat

# Write the partition views: a routed partition's own views when it has
# them, else from a placed database, else from its floorplan script and
# planned outline
elvas_rc-views:
	mkdir -p $(ELVAS_RC_VIEWS)
	$(foreach p,rc_bank rc_front,$(if $(wildcard build/$(p)/views/$(p)_SS.lib),\
	  $(call elvas_rc_routed_view_rule,$(p)),\
	  $(call elvas_rc_view_rule,$(p),$(call elvas_rc_partition_db,$(p)))))

# Copy a routed partition's views, with its port registers' mean clock
# arrival at SS, for the top's clock branches
ELVAS_RC_SIGNOFF_rc_bank ?= build/rc_bank/signoff-full
ELVAS_RC_SIGNOFF_rc_front ?= build/rc_front/signoff-full
define elvas_rc_routed_view_rule
	@echo "Views of $(1): routed views in build/$(1)/views"
	cp build/$(1)/views/$(1).lef $(ELVAS_RC_VIEWS)/$(1).lef
	cp build/$(1)/views/$(1)_SS.lib $(ELVAS_RC_VIEWS)/$(1)_slow.lib
	cp build/$(1)/views/$(1)_TT.lib $(ELVAS_RC_VIEWS)/$(1)_typical.lib
	cp build/$(1)/views/$(1)_FF.lib $(ELVAS_RC_VIEWS)/$(1)_fast.lib
	cp build/$(1)/views/$(1)_port_insertion.txt $(ELVAS_RC_VIEWS)/$(1)_insertion.txt
	@echo "Views of $(1): port registers' insertion delay at SS $$(cat $(ELVAS_RC_VIEWS)/$(1)_insertion.txt) ns"

endef

define elvas_rc_view_rule
	@echo "Views of $(1): $(if $(2),database $(2),floorplan $(call elvas_rc_partition_die,$(1)))"
	$(if $(2),\
	  PARTITION=$(1) ODB=$(2) SDC=$(abspath flow/$(1)/func.sdc) VIEW_DIR=$(ELVAS_RC_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_init -exit $(ELVAS_RC_DIR)/abstract.tcl && \
	  for corner in slow typical fast; do \
	    PARTITION=$(1) ODB=$(2) SDC=$(abspath flow/$(1)/func.sdc) VIEW_DIR=$(ELVAS_RC_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner \
	      openroad -no_init -exit $(ELVAS_RC_DIR)/abstract.tcl || exit 1; \
	  done,\
	  yosys -q -p "read_liberty -lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
	    $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	    $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib; \
	    read_slang $(ELVAS_RC_RTL) --top $(1) --ignore-assertions; \
	    hierarchy -top $(1); blackbox $(1); delete =A:blackbox =$(1) %d; \
	    write_verilog -blackboxes -noattr $(ELVAS_RC_VIEWS)/$(1)_ports.v" && \
	  PARTITION=$(1) PARTITION_DIE="$(call elvas_rc_partition_die,$(1))" PORT_NETLIST=$(ELVAS_RC_VIEWS)/$(1)_ports.v \
	    PORT_BUDGET_PS=$(ELVAS_RC_PORT_BUDGET_PS) VIEW_DIR=$(ELVAS_RC_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) \
	    openroad -no_init -exit $(ELVAS_RC_DIR)/plan_views.tcl)

endef

# Synthesize the top with the partitions as black boxes. Each stage starts
# clean, since ORFS does not see changes to the level's scripts and settings.
elvas_rc-synth:
	$(call elvas_rc_orfs,clean_synth)
	$(call elvas_rc_orfs,synth)
	cp $(ELVAS_RC_RESULTS)/1_2_yosys.v $(ELVAS_RC_BUILD)/synth.v

# Floorplan, partitions, pins and power grid
elvas_rc-floorplan:
	$(call elvas_rc_orfs,clean_floorplan)
	$(call elvas_rc_orfs,floorplan)

# Place the top's own cells, then report timing at the slow corner
elvas_rc-place:
	$(call elvas_rc_orfs,clean_place)
	$(call elvas_rc_orfs,place)
	$(MAKE) -f $(ELVAS_RC_DIR)/level.mk elvas_rc-timing

# Later stages continue from the placed database
elvas_rc-cts elvas_rc-grt elvas_rc-route elvas_rc-finish: elvas_rc-%:
	$(call elvas_rc_orfs,$*)

elvas_rc-timing:
	ODB=$(ELVAS_RC_RESULTS)/3_place.odb SDC=$(abspath flow/elvas_rc/func.sdc) \
	  REPORT=$(ELVAS_RC_REPORTS)/place_timing.rpt PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(ELVAS_RC_VIEWS) \
	  openroad -no_init -exit $(ELVAS_RC_DIR)/timing.tcl

# Layout picture of the placed top
elvas_rc-image:
	mkdir -p doc/images
	ODB=$(ELVAS_RC_RESULTS)/3_place.odb SHAPES=$(ELVAS_RC_BUILD)/placed_shapes.txt \
	  openroad -no_init -exit $(ELVAS_RC_DIR)/image.tcl
	klayout -zz -r $(ELVAS_RC_DIR)/image.py -rd shapes_file=$(ELVAS_RC_BUILD)/placed_shapes.txt \
	  -rd image_file=$(CURDIR)/doc/images/elvas_rc_placed.png

# Layout picture of the routed top's final variant (ECO, or base)
ELVAS_RC_IMAGE_VARIANT ?= eco
.PHONY: elvas_rc-image-routed
elvas_rc-image-routed:
	mkdir -p doc/images
	ODB=$(ELVAS_RC_BUILD)/results/asap7/elvas_rc/$(ELVAS_RC_IMAGE_VARIANT)/6_final.odb SHAPES=$(ELVAS_RC_BUILD)/routed_shapes.txt \
	  openroad -no_init -exit $(ELVAS_RC_DIR)/image.tcl
	klayout -zz -r $(ELVAS_RC_DIR)/image.py -rd shapes_file=$(ELVAS_RC_BUILD)/routed_shapes.txt \
	  -rd image_file=$(CURDIR)/doc/images/elvas_rc_routed.png

# Early sign-off checks on the placed top
elvas_rc-early:
	signoff run signoff/elvas_rc.toml --early $(ELVAS_RC_RESULTS)/3_place.odb

# Continue a placement from its last saved step
elvas_rc-place-resume:
	$(call elvas_rc_orfs,place)
	$(MAKE) -f $(ELVAS_RC_DIR)/level.mk elvas_rc-timing

# Flat timing across both levels from the sign-off runs' netlists and
# parasitics, one corner a session. A session that ends without its verdict
# line (crash, time-out) fails. The top's SPEF is read with the partitions'
# port wires stitched into its crossing nets (stitch_spef.py), since read
# apart the crossing nets were only partially annotated.
ELVAS_RC_SIGNOFF ?= build/elvas_rc/signoff-full
ELVAS_RC_FLAT_SDC ?= flow/elvas_rc/func.sdc
ELVAS_RC_FLAT_REPORTS ?= $(abspath build/flat/reports)
ELVAS_RC_FLAT_CORNERS ?= SS TT FF
ELVAS_RC_FLAT_TIMEOUT ?= 1800
elvas_rc-flat:
	mkdir -p $(ELVAS_RC_FLAT_REPORTS)
	status=0; for corner in $(ELVAS_RC_FLAT_CORNERS); do \
	  report=$(ELVAS_RC_FLAT_REPORTS)/flat_$$corner.rpt; \
	  echo "Flat timing at $$corner: $$report"; \
	  start=$$(date +%s); \
	  stitched=$(ELVAS_RC_FLAT_REPORTS)/top_stitched_$$corner.spef; \
	  python3 -B $(ELVAS_RC_DIR)/stitch_spef.py --top $(ELVAS_RC_SIGNOFF)/parasitics/$$corner.spef \
	    $(foreach i,0 1 2 3,--partition u_bank$(i)=$(ELVAS_RC_SIGNOFF_rc_bank)/parasitics/$$corner.spef) \
	    --partition u_front=$(ELVAS_RC_SIGNOFF_rc_front)/parasitics/$$corner.spef --out $$stitched \
	    || { echo "FAIL flat timing at $$corner: the partitions' port wires could not be stitched"; status=1; continue; }; \
	  CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(ELVAS_RC_FLAT_SDC) SRAM_TABLE=$(ELVAS_RC_FLAT_REPORTS)/sram_pins_$$corner.csv \
	  TOP_NETLIST=$(ELVAS_RC_SIGNOFF)/layout/final.v TOP_SPEF=$$stitched \
	  BANK_NETLIST=$(ELVAS_RC_SIGNOFF_rc_bank)/layout/final.v BANK_SPEF=$(ELVAS_RC_SIGNOFF_rc_bank)/parasitics/$$corner.spef \
	  FRONT_NETLIST=$(ELVAS_RC_SIGNOFF_rc_front)/layout/final.v FRONT_SPEF=$(ELVAS_RC_SIGNOFF_rc_front)/parasitics/$$corner.spef \
	  timeout $(ELVAS_RC_FLAT_TIMEOUT) sta -no_init -exit $(ELVAS_RC_DIR)/flat_timing.tcl > $$report 2>&1; \
	  code=$$?; \
	  grep -E '^(FAIL|FLAT TIMING|Flat timing:)' $$report; \
	  if ! grep -q '^FLAT TIMING \(PASS\|FAIL\) at' $$report; then \
	    echo "FAIL flat timing at $$corner: sta ended with code $$code before its verdict"; status=1; \
	  elif [ $$code -ne 0 ]; then status=1; fi; \
	  echo "Flat timing at $$corner: $$(( $$(date +%s) - start )) s"; \
	  rm -f $$stitched; \
	done; exit $$status

# Show that the stitcher fails when a partition it is given meets no net of
# the top: the front end's parasitics named under an instance that the top
# does not have
.PHONY: elvas_rc-stitch-fault
elvas_rc-stitch-fault:
	mkdir -p $(ELVAS_RC_FLAT_REPORTS)/fault
	! python3 -B $(ELVAS_RC_DIR)/stitch_spef.py --top $(ELVAS_RC_SIGNOFF)/parasitics/FF.spef \
	  --partition u_bank9=$(ELVAS_RC_SIGNOFF_rc_bank)/parasitics/FF.spef \
	  --out $(ELVAS_RC_FLAT_REPORTS)/fault/stitched.spef > $(ELVAS_RC_FLAT_REPORTS)/fault/stitch.log 2>&1
	grep -q '^FAIL stitch_spef: no net of the top.s SPEF reaches a pin of u_bank9' $(ELVAS_RC_FLAT_REPORTS)/fault/stitch.log
	@echo "Stitch fault: a partition that meets no net of the top fails as it must"

# Show that flat timing fails on constraints that no layout can meet. The
# run must reach its verdict and report the setup failure, so a crash does
# not count.
.PHONY: elvas_rc-flat-fault
elvas_rc-flat-fault:
	! $(MAKE) -f $(ELVAS_RC_DIR)/level.mk elvas_rc-flat ELVAS_RC_FLAT_SDC=tests/cases/flat_timing_tight.sdc \
	  ELVAS_RC_FLAT_REPORTS=$(ELVAS_RC_FLAT_REPORTS)/fault ELVAS_RC_FLAT_CORNERS=SS
	grep -q '^FAIL setup slack' $(ELVAS_RC_FLAT_REPORTS)/fault/flat_SS.rpt
	grep -q '^FLAT TIMING FAIL at SS: [0-9]* failures' $(ELVAS_RC_FLAT_REPORTS)/fault/flat_SS.rpt
	@echo "Flat timing fault: the tight constraints fail as they must"
