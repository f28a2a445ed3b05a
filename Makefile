# Elvas-RC build

FLOW_HOME ?= /opt/orfs/flow
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

PARTITIONS = rc_bank rc_front
STAGES = synth floorplan place cts grt route finish

# Threads of each partition's runs, pinned so that a run repeats exactly.
# The two partitions build side by side.
NUM_CORES_rc_bank ?= 8
NUM_CORES_rc_front ?= 6

# Run one ORFS target of a level
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  NUM_CORES=$(NUM_CORES_$(1)) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(2)
results = build/$(1)/results/asap7/$(1)/base
reports = build/$(1)/reports/asap7/$(1)/base

.PHONY: all ci signoff model
all: $(addsuffix -place,$(PARTITIONS))

# Stages of each partition, and a clean start
define clean_rules
.PHONY: $(1)-clean
$(1)-clean:
	$$(call orfs,$(1),clean_all)
endef
$(foreach level,$(PARTITIONS),$(eval $(call clean_rules,$(level))))

# From the clock tree on, hold repair may use the HB delay cells, which the
# platform's *xp* pattern bars together with the weak gates
HOLD_STAGES = cts grt route finish
PARTITION_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* \
  NAND*xp*_ASAP7* NOR*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

define level_rules
.PHONY: $(1)-$(2)
$(1)-$(2):
	$$(call orfs,$(1),$(if $(filter $(2),$(HOLD_STAGES)),DONT_USE_CELLS='$(PARTITION_DONT_USE)') $(2))
endef
$(foreach level,$(PARTITIONS),$(foreach stage,$(STAGES),$(eval $(call level_rules,$(level),$(stage)))))

# Every stage of a partition in order, each with its own cell list
define all_rules
.PHONY: $(1)-all
$(1)-all:
	for stage in $(STAGES); do $(MAKE) --no-print-directory $(1)-$$$$stage || exit 1; done
endef
$(foreach level,$(PARTITIONS),$(eval $(call all_rules,$(level))))

# Reports at placement and after the tree: timing with the functional SDC, cells, pictures
define report_rules
.PHONY: $(1)-report $(1)-report-cts $(1)-image $(1)-image-routed
$(1)-report:
	LEVEL=$(1) ODB=$(call results,$(1))/3_place.odb SDC=flow/$(1)/func.sdc \
	  REPORT=$(call reports,$(1))/place_timing.rpt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -exit flow/lib/report_place.tcl
$(1)-report-cts:
	LEVEL=$(1) ODB=$(call results,$(1))/4_cts.odb SDC=flow/$(1)/func.sdc CLOCK_TREE=1 \
	  REPORT=$(call reports,$(1))/cts_timing.rpt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -exit flow/lib/report_place.tcl
$(1)-image:
	mkdir -p doc/images
	ODB=$(call results,$(1))/3_place.odb BOXES=build/$(1)/placed.boxes IMAGE=doc/images/$(1)_placed.png \
	  openroad -no_init -exit flow/lib/image.tcl
$(1)-image-routed:
	mkdir -p doc/images
	ODB=$(call results,$(1))/6_final.odb BOXES=build/$(1)/routed.boxes IMAGE=doc/images/$(1)_routed.png \
	  openroad -no_init -exit flow/lib/image.tcl
endef
$(foreach level,$(PARTITIONS),$(eval $(call report_rules,$(level))))

# Sign-off runs whose parasitics the views and the ECO read, and the flow
# variant (base, or eco after a timing ECO) that the views are written from
SIGNOFF_OUT_rc_bank ?= build/rc_bank/signoff-full
SIGNOFF_OUT_rc_front ?= build/rc_front/signoff-full
VARIANT ?= base

# Views for the top from the final database and the final report's
# extraction (the kit has one set of RC rules, so one SPEF serves every
# corner; VIEW_SPEF names another): the abstract, then one Liberty per
# corner, each in a session of its own
define view_rules
.PHONY: $(1)-views
$(1)-views:
	LEVEL=$(1) ODB=build/$(1)/results/asap7/$(1)/$(VARIANT)/6_final.odb VIEW_DIR=build/$(1)/views \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -exit flow/lib/views.tcl
	for corner in SS TT FF; do \
	  LEVEL=$(1) ODB=build/$(1)/results/asap7/$(1)/$(VARIANT)/6_final.odb VIEW_DIR=build/$(1)/views CORNER=$$$$corner \
	    SDC=flow/$(1)/func.sdc SPEF=$(or $(VIEW_SPEF),build/$(1)/results/asap7/$(1)/$(VARIANT)/6_final.spef) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -exit flow/lib/views.tcl || exit 1; \
	done
endef
$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

# Timing ECO on the routed database with sign-off's own extraction: a
# timing-only sign-off run of the routed database gives each corner's
# parasitics, then the ECO, the final report and the GDS of the ECO variant
# An ECO that stops runs once more from the same start without the setup
# repair's buffer removal: on the bank of release 1.0 (bank-r5-eco-4v) a
# further round stopped with signal 11 in rsz::Resizer::stitchTrees under
# UnbufferMove, with the scripts of 91c71d8 and of f1e6d59 alike, and ran
# through with -skip_buffer_removal (runs/rebuild-7.rst).
ECO_SIGNOFF_CORES ?= 4
# The bank's ECO splits a net off a block where the split point would lie on
# an SRAM (ECO_SPLIT_OFF_BLOCK, as at the top): its SRAM clock buffer
# clkbuf_sram_1 hangs 169 um from its driver up a channel between two data
# SRAMs, 0.3635 ns at its input at SS against 0.32 (runs/rebuild-8.rst).
# It splits nets whose drivers are not buffers as well
# (ECO_SPLIT_ANY_DRIVER): after its second round of the eighth rebuild the
# last slew miss was hold8646/A at 0.3342 ns, a hold cell that the flop
# u_wait_queue.beat_data[193] drives round u_data6, 42 um away.
ECO_ARGS_rc_bank ?= ECO_SPLIT_OFF_BLOCK=1 ECO_SPLIT_ANY_DRIVER=1
# The bank's ECO rounds run on 12 threads: the top's detailed route waits
# for them, and the front end's rounds end within the bank's first, so they
# have the machine mostly to themselves. The first round's reroute of the
# eighth rebuild took 59 min on 8 threads beside the top's global route and
# the front end's sign-off run, where the same route took 26 min in the
# seventh rebuild with the machine to itself (runs/rebuild-8.rst).
ECO_NUM_CORES_rc_bank ?= 12
ECO_NUM_CORES_rc_front ?= $(NUM_CORES_rc_front)
TOP_ECO_SIGNOFF_CORES ?= 8
define eco_rules
.PHONY: $(1)-eco
$(1)-eco:
	mkdir -p build/$(1)/results/asap7/$(1)/$(ECO_VARIANT)
	-signoff run signoff/$(1).toml --only timing -D variant=base -j $(ECO_SIGNOFF_CORES) \
	  --out build/$(1)/signoff-base-timing > build/$(1)/signoff-base-timing.log 2>&1
	tail -n 3 build/$(1)/signoff-base-timing.log
	test -s build/$(1)/signoff-base-timing/parasitics/SS.spef && test -s build/$(1)/signoff-base-timing/parasitics/FF.spef
	cp $(call results,$(1))/6_final.odb build/$(1)/results/asap7/$(1)/$(ECO_VARIANT)/6_eco_start.odb
	cp $(call results,$(1))/6_final.sdc build/$(1)/results/asap7/$(1)/$(ECO_VARIANT)/6_eco_start.sdc
	$$(call orfs,$(1),NUM_CORES=$(ECO_NUM_CORES_$(1)) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl \
	  DONT_USE_CELLS='$(PARTITION_DONT_USE)' SPEF_DIR=$(CURDIR)/build/$(1)/signoff-base-timing/parasitics \
	  $(ECO_ARGS_$(1)) RUN_LOG_NAME_STEM=6_eco run) || \
	$$(call orfs,$(1),NUM_CORES=$(ECO_NUM_CORES_$(1)) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl \
	  DONT_USE_CELLS='$(PARTITION_DONT_USE)' SPEF_DIR=$(CURDIR)/build/$(1)/signoff-base-timing/parasitics \
	  ECO_TIMING_ARGS=-skip_buffer_removal $(ECO_ARGS_$(1)) RUN_LOG_NAME_STEM=6_eco_retry run)
	$$(call orfs,$(1),NUM_CORES=$(ECO_NUM_CORES_$(1)) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/lib/eco_reroute.tcl ECO_REROUTE_STAGE=1 \
	  DONT_USE_CELLS='$(PARTITION_DONT_USE)' RUN_LOG_NAME_STEM=6_eco_reroute run)
	$$(call orfs,$(1),FLOW_VARIANT=$(ECO_VARIANT) DONT_USE_CELLS='$(PARTITION_DONT_USE)' do-6_report do-gds)
endef
ECO_VARIANT ?= eco
$(foreach level,$(PARTITIONS),$(eval $(call eco_rules,$(level))))

# Clock gates whose enable misses setup take a faster flavour on the ECO
# variant's routed database (flow/lib/eco_vt_swap.tcl), judged on the whole
# sign-off run's parasitics; the flavours share their layout, so only the
# final report and GDS follow
define eco_vt_rules
.PHONY: $(1)-eco-vt
$(1)-eco-vt:
	test -s $(SIGNOFF_OUT_$(1))/parasitics/SS.spef && test -s $(SIGNOFF_OUT_$(1))/parasitics/FF.spef
	$$(call orfs,$(1),NUM_CORES=$(ECO_NUM_CORES_$(1)) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/lib/eco_vt_swap.tcl \
	  DONT_USE_CELLS='$(PARTITION_DONT_USE)' SPEF_DIR=$(CURDIR)/$(SIGNOFF_OUT_$(1))/parasitics RUN_LOG_NAME_STEM=6_eco_vt run)
	$$(call orfs,$(1),FLOW_VARIANT=$(ECO_VARIANT) DONT_USE_CELLS='$(PARTITION_DONT_USE)' do-6_report do-gds)
endef
$(foreach level,$(PARTITIONS),$(eval $(call eco_vt_rules,$(level))))

# Show that the rounds' timing test does not pass a miss or an unreadable
# report: a slack row left open, and a report without its clocks check
.PHONY: timing-met-fault
timing-met-fault:
	! python3 flow/lib/timing_met.py tests/cases/timing_met_open.json
	! python3 flow/lib/timing_met.py tests/cases/timing_met_no_clocks.json
	@echo "Timing met fault: an open slack row and a missing check both ask for a further round"

# A second ECO round on the ECO variant, on sign-off's extraction of the
# first round's routes: the first round's repairs are judged on the old
# wires and on estimates for the new ones, and the front end's first round
# read +10.1 ps of setup in its own timing and -6.3 ps at sign-off
# Where that timing run meets timing (slack, clocks and electrical pass,
# flow/lib/timing_met.py), the round is skipped and build/LEVEL/eco-met
# tells flow/signoff.sh to run no more rounds.
define eco_again_rules
.PHONY: $(1)-eco-again
$(1)-eco-again:
	-signoff run signoff/$(1).toml --only timing -D variant=$(ECO_VARIANT) -j $(ECO_SIGNOFF_CORES) \
	  --out build/$(1)/signoff-eco-timing > build/$(1)/signoff-eco-timing.log 2>&1
	tail -n 3 build/$(1)/signoff-eco-timing.log
	test -s build/$(1)/signoff-eco-timing/parasitics/SS.spef && test -s build/$(1)/signoff-eco-timing/parasitics/FF.spef
	rm -f build/$(1)/eco-met
	if python3 flow/lib/timing_met.py build/$(1)/signoff-eco-timing/report.json; then touch build/$(1)/eco-met; fi
	test -e build/$(1)/eco-met || $(MAKE) --no-print-directory $(1)-eco-round

# One further ECO round on the timing run above
.PHONY: $(1)-eco-round
$(1)-eco-round:
	cp build/$(1)/results/asap7/$(1)/$(ECO_VARIANT)/6_final.odb build/$(1)/results/asap7/$(1)/$(ECO_VARIANT)/6_eco_start.odb
	cp build/$(1)/results/asap7/$(1)/$(ECO_VARIANT)/6_1_fill.sdc build/$(1)/results/asap7/$(1)/$(ECO_VARIANT)/6_eco_start.sdc
	$$(call orfs,$(1),NUM_CORES=$(ECO_NUM_CORES_$(1)) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl \
	  DONT_USE_CELLS='$(PARTITION_DONT_USE)' SPEF_DIR=$(CURDIR)/build/$(1)/signoff-eco-timing/parasitics \
	  $(ECO_ARGS_$(1)) RUN_LOG_NAME_STEM=6_eco_again run) || \
	$$(call orfs,$(1),NUM_CORES=$(ECO_NUM_CORES_$(1)) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl \
	  DONT_USE_CELLS='$(PARTITION_DONT_USE)' SPEF_DIR=$(CURDIR)/build/$(1)/signoff-eco-timing/parasitics \
	  ECO_TIMING_ARGS=-skip_buffer_removal $(ECO_ARGS_$(1)) RUN_LOG_NAME_STEM=6_eco_again_retry run)
	$$(call orfs,$(1),NUM_CORES=$(ECO_NUM_CORES_$(1)) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/lib/eco_reroute.tcl ECO_REROUTE_STAGE=1 \
	  DONT_USE_CELLS='$(PARTITION_DONT_USE)' RUN_LOG_NAME_STEM=6_eco_reroute run)
	$$(call orfs,$(1),FLOW_VARIANT=$(ECO_VARIANT) DONT_USE_CELLS='$(PARTITION_DONT_USE)' do-6_report do-gds)
endef
$(foreach level,$(PARTITIONS),$(eval $(call eco_again_rules,$(level))))

# CI subset: the bench with mutants, the bank through placement with its
# target check, and every level's early checks
ci:
	signoff run signoff/elvas_rc.toml --only lock,design,bench,mutants,coverage --out build/ci/elvas_rc-function
	signoff run signoff/rc_bank.toml --only lock,design,bench --out build/ci/rc_bank-function
	signoff run signoff/rc_front.toml --only lock,design,bench --out build/ci/rc_front-function
	$(call orfs,rc_bank,place)
	signoff run signoff/rc_bank.toml --early $(call results,rc_bank)/3_place.odb
	signoff run signoff/rc_bank.toml --only macros,grid -D stage=3_place \
	  --out build/rc_bank/signoff-ci-layout
	$(MAKE) rc_bank-check
	$(call orfs,rc_front,synth)
	signoff run signoff/rc_front.toml --early $(call results,rc_front)/1_2_yosys.v
	$(MAKE) elvas_rc-views
	$(MAKE) elvas_rc-synth
	signoff run signoff/elvas_rc.toml --early build/elvas_rc/synth.v

# Floorplan and scan targets of a placed level
define check_rules
.PHONY: $(1)-check
$(1)-check:
	LEVEL=$(1) ODB=$(call results,$(1))/3_place.odb STAGE=place \
	  openroad -no_init -exit flow/lib/check_targets.tcl
endef
$(foreach level,$(PARTITIONS) elvas_rc,$(eval $(call check_rules,$(level))))

# The top's stages
include flow/elvas_rc/level.mk
include flow/elvas_rc/grid_drop.mk

# Timing ECO on the routed top with sign-off's own extraction, as for the
# partitions: a timing-only sign-off run of the routed top gives each
# corner's parasitics, then the ECO, the final report and the GDS of the
# ECO variant
.PHONY: elvas_rc-eco
elvas_rc-eco:
	mkdir -p $(ELVAS_RC_BUILD)/results/asap7/elvas_rc/eco
	-signoff run signoff/elvas_rc.toml --only timing -D top_variant=base -j $(TOP_ECO_SIGNOFF_CORES) \
	  --out build/elvas_rc/signoff-base-timing > build/elvas_rc/signoff-base-timing.log 2>&1
	tail -n 3 build/elvas_rc/signoff-base-timing.log
	test -s build/elvas_rc/signoff-base-timing/parasitics/SS.spef && test -s build/elvas_rc/signoff-base-timing/parasitics/FF.spef
	cp $(ELVAS_RC_RESULTS)/6_final.odb $(ELVAS_RC_BUILD)/results/asap7/elvas_rc/eco/6_eco_start.odb
	cp $(ELVAS_RC_RESULTS)/6_final.sdc $(ELVAS_RC_BUILD)/results/asap7/elvas_rc/eco/6_eco_start.sdc
	$(call elvas_rc_orfs,FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl ECO_TIMING_ARGS=-skip_gate_cloning \
	  $(ELVAS_RC_ECO_ARGS) SPEF_DIR=$(CURDIR)/build/elvas_rc/signoff-base-timing/parasitics RUN_LOG_NAME_STEM=6_eco run) || \
	$(call elvas_rc_orfs,FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl ECO_TIMING_ARGS='-skip_gate_cloning -skip_buffer_removal' \
	  $(ELVAS_RC_ECO_ARGS) SPEF_DIR=$(CURDIR)/build/elvas_rc/signoff-base-timing/parasitics RUN_LOG_NAME_STEM=6_eco_retry run)
	$(call elvas_rc_orfs,FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/lib/eco_reroute.tcl ECO_REROUTE_STAGE=1 \
	  RUN_LOG_NAME_STEM=6_eco_reroute run)
	$(call elvas_rc_orfs,FLOW_VARIANT=eco do-6_report do-gds)

# The top's ECO puts its new delay cells next to their loads, and splits a
# long single-load net off the blocks, or beside the block that its route
# goes round, and keeps the edges at the partitions' inputs under 80 ps,
# since their views time each input with an ideal edge, and repairs hold with
# buffers, not delay cells, as the top's own flow does (flow/lib/eco.tcl)
ELVAS_RC_ECO_ARGS ?= ECO_DELAY_AT_LOADS=1 ECO_SPLIT_OFF_BLOCK=1 ECO_SPLIT_AROUND_BLOCK=1 ECO_BLOCK_PIN_SLEW=80 \
  ECO_HOLD_DELAY_CELLS=0

# A second ECO round on the top's ECO variant, on sign-off's extraction of
# that variant, as for the partitions: skipped when its timing run meets
# timing (build/elvas_rc/eco-met). The fifth rebuild's top took two rounds
# (runs/rebuild-5-eco.rst); the first round of its eco9 experiment left
# setup -58.5 ps, hold -3.7 ps and 69 slew pins at SS.
.PHONY: elvas_rc-eco-again
elvas_rc-eco-again:
	-signoff run signoff/elvas_rc.toml --only timing -D top_variant=eco -j $(TOP_ECO_SIGNOFF_CORES) \
	  --out build/elvas_rc/signoff-eco-timing > build/elvas_rc/signoff-eco-timing.log 2>&1
	tail -n 3 build/elvas_rc/signoff-eco-timing.log
	test -s build/elvas_rc/signoff-eco-timing/parasitics/SS.spef && test -s build/elvas_rc/signoff-eco-timing/parasitics/FF.spef
	rm -f build/elvas_rc/eco-met
	if python3 flow/lib/timing_met.py build/elvas_rc/signoff-eco-timing/report.json; then touch build/elvas_rc/eco-met; fi
	test -e build/elvas_rc/eco-met || $(MAKE) --no-print-directory elvas_rc-eco-round

# A further round also rebuilds the hold delay of the AXI read inputs at
# the fill broadcast's registers, and gives new nets their wires at both
# corners and at the ports (flow/lib/eco_input_hold.tcl, flow/lib/eco.tcl).
# The margins absorb the model's error against the routed wires: the round
# with 10 ps of hold read -14.1 ps at sign-off where the ports' nets kept
# their old extraction.
ELVAS_RC_ECO_AGAIN_ARGS ?= ECO_INPUT_HOLD='axi_r*' ECO_NEW_NET_LOADS_EVERY_CORNER=1 ECO_NEW_NET_LOADS_PORTS=1 \
  ECO_INPUT_HOLD_MARGIN=15 ECO_INPUT_SETUP_MARGIN=20

# The sixth round, on flat timing's findings: the far banks' clocks were
# early against the top's registers that face them, and the views read the
# partitions' inputs better than flat timing (flow/lib/eco.tcl), so the
# round delays five partition clocks and repairs their inputs with 35 ps
# more setup. Its driver split also takes logic drivers, as the bank's do.
# Run as make elvas_rc-eco-round 'ELVAS_RC_ECO_AGAIN_ARGS=$(ELVAS_RC_ECO_FLAT_ARGS)'.
ELVAS_RC_ECO_FLAT_ARGS = ECO_NEW_NET_LOADS_EVERY_CORNER=1 ECO_NEW_NET_LOADS_PORTS=1 ECO_SPLIT_ANY_DRIVER=1 \
  ECO_PARTITION_CLOCK_DELAY='u_bank0 1 u_bank1 2 u_bank2 1 u_bank3 2 u_front 1' ECO_PARTITION_SETUP_MARGIN=35

# The seventh round, on flat timing of the sixth: the partitions' inputs
# with 50 ps more setup and 15 ps more hold, and the slow-edge limit at
# every partition input with under 100 ps of setup in the round's timing.
# Run as make elvas_rc-eco-round 'ELVAS_RC_ECO_AGAIN_ARGS=$(ELVAS_RC_ECO_FLAT2_ARGS)'.
ELVAS_RC_ECO_FLAT2_ARGS = ECO_NEW_NET_LOADS_EVERY_CORNER=1 ECO_NEW_NET_LOADS_PORTS=1 ECO_SPLIT_ANY_DRIVER=1 \
  ECO_PARTITION_SETUP_MARGIN=50 ECO_PARTITION_HOLD_MARGIN=15 ECO_BLOCK_PIN_SLACK=100

.PHONY: elvas_rc-eco-round
elvas_rc-eco-round:
	cp $(ELVAS_RC_BUILD)/results/asap7/elvas_rc/eco/6_final.odb $(ELVAS_RC_BUILD)/results/asap7/elvas_rc/eco/6_eco_start.odb
	cp $(ELVAS_RC_BUILD)/results/asap7/elvas_rc/eco/6_1_fill.sdc $(ELVAS_RC_BUILD)/results/asap7/elvas_rc/eco/6_eco_start.sdc
	$(call elvas_rc_orfs,FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl ECO_TIMING_ARGS=-skip_gate_cloning \
	  $(ELVAS_RC_ECO_ARGS) $(ELVAS_RC_ECO_AGAIN_ARGS) SPEF_DIR=$(CURDIR)/build/elvas_rc/signoff-eco-timing/parasitics RUN_LOG_NAME_STEM=6_eco_again run) || \
	$(call elvas_rc_orfs,FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl ECO_TIMING_ARGS='-skip_gate_cloning -skip_buffer_removal' \
	  $(ELVAS_RC_ECO_ARGS) $(ELVAS_RC_ECO_AGAIN_ARGS) SPEF_DIR=$(CURDIR)/build/elvas_rc/signoff-eco-timing/parasitics RUN_LOG_NAME_STEM=6_eco_again_retry run)
	$(call elvas_rc_orfs,FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/lib/eco_reroute.tcl ECO_REROUTE_STAGE=1 \
	  RUN_LOG_NAME_STEM=6_eco_reroute run)
	$(call elvas_rc_orfs,FLOW_VARIANT=eco do-6_report do-gds)

# A preview of the top's ECO on the routed top and its sign-off timing run
# (build/elvas_rc/signoff-base-timing): the edits placed and timed on
# estimated wires, with no route, in variant ECO_PREVIEW_VARIANT
ECO_PREVIEW_VARIANT ?= eco-preview
.PHONY: elvas_rc-eco-preview
elvas_rc-eco-preview:
	test -s build/elvas_rc/signoff-base-timing/parasitics/SS.spef && test -s build/elvas_rc/signoff-base-timing/parasitics/FF.spef
	mkdir -p $(ELVAS_RC_BUILD)/results/asap7/elvas_rc/$(ECO_PREVIEW_VARIANT)
	cp $(ELVAS_RC_RESULTS)/6_final.odb $(ELVAS_RC_BUILD)/results/asap7/elvas_rc/$(ECO_PREVIEW_VARIANT)/6_eco_start.odb
	cp $(ELVAS_RC_RESULTS)/6_final.sdc $(ELVAS_RC_BUILD)/results/asap7/elvas_rc/$(ECO_PREVIEW_VARIANT)/6_eco_start.sdc
	$(call elvas_rc_orfs,FLOW_VARIANT=$(ECO_PREVIEW_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl \
	  ECO_TIMING_ARGS=-skip_gate_cloning $(ELVAS_RC_ECO_ARGS) ECO_PREVIEW=1 \
	  SPEF_DIR=$(CURDIR)/build/elvas_rc/signoff-base-timing/parasitics RUN_LOG_NAME_STEM=6_eco_preview run)

# Placed cells of each level's final database, by kind: standard cells
# besides fill, decap and taps, as the README counts them. A level whose
# count line is missing fails the target.
CELLS_VARIANT ?= eco
.PHONY: cells
cells:
	for level in rc_bank rc_front elvas_rc; do \
	  ODB=build/$$level/results/asap7/$$level/$(CELLS_VARIANT)/6_final.odb \
	    openroad -no_init -exit flow/lib/count_cells.tcl 2>&1 | grep '^cells ' || exit 1; \
	done

# Route again the nets that the top's ECO left with routing violations
# (flow/lib/eco_reroute.tcl), on the ECO variant's database in place, as
# every ECO rule now does after the ECO; the final report and GDS follow
.PHONY: elvas_rc-eco-reroute
elvas_rc-eco-reroute:
	$(call elvas_rc_orfs,FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/lib/eco_reroute.tcl ECO_REROUTE_STAGE=1 \
	  RUN_LOG_NAME_STEM=6_eco_reroute run)

# Gate-level checks of the final netlists
-include checks/checks.mk

# Hand-off views and the BIST map
include flow/handoff.mk

# Every level to GDS, its timing ECO, then the whole sign-off of each level
# and the project's own checks, with the levels overlapped
# (flow/signoff.sh): the partitions build side by side at their pinned
# threads, the top places on the partitions' clock-tree views and builds its
# tree on their routed views. A level that does not pass does not stop the
# others, and the target fails at the end.
PARTITION_SIGNOFF_CORES ?= 4
TOP_SIGNOFF_CORES ?= 12
# ECO rounds after the first, on sign-off's extraction of the previous
# round's routes: the front end met every limit after its fifth round in
# the third rebuild (runs/rebuild-3.rst), after its third in the second;
# the bank after its fourth and a clock-gate flavour swap in the fifth
# rebuild's further stages (runs/rebuild-5-eco.rst)
ECO_AGAIN_rc_bank ?= 3
ECO_AGAIN_rc_front ?= 4
signoff:
	PARTITION_SIGNOFF_CORES=$(PARTITION_SIGNOFF_CORES) TOP_SIGNOFF_CORES=$(TOP_SIGNOFF_CORES) ECO_AGAIN_rc_bank=$(ECO_AGAIN_rc_bank) \
	  ECO_AGAIN_rc_front=$(ECO_AGAIN_rc_front) sh flow/signoff.sh

model:
	$(MAKE) -C model model
