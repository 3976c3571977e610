# ============================================================================
# Makefile               Oldcastle-PMI build, flow and sign-off
# ============================================================================

SHELL        := /bin/bash
PROJECT_ROOT := $(CURDIR)
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3
PYTHON_EXE   ?= python3
BUILD        := build/pmi

# Every stage runs at this thread count, whatever the caller passes, because
# placement and routing give another layout at another count. The count is
# part of each stage's content stamp.
override THREADS := 8

export PROJECT_ROOT FLOW_HOME THREADS

# ----------------------------------------------------------------------------
# Floorplan and placement settings
# ----------------------------------------------------------------------------
# Core width in um; the height is twice the width (see the specification,
# section on the floorplan, for the derivation).
CORE_WIDTH    ?= 191.97
PLACE_DENSITY ?= 0.55

# Timing-driven placement (run P9, -299 ps against -494 ps) and setup repair
# by sizing and Vt swaps (run R1, a further 131 ps)
GPL_TIMING_DRIVEN ?= 1
REPAIR_SETUP      ?= 1

# Hold repair after the clock tree
REPAIR_HOLD       ?= 1

export CORE_WIDTH PLACE_DENSITY GPL_TIMING_DRIVEN REPAIR_SETUP REPAIR_HOLD

RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: all cases model-draws check-model unit scan-sim fourstate equivalence hops bench early check-floorplan check-clock check-clock-aim check-timing check-design stack-timing views views-stack signoff picture ci synth floorplan place cts grt route eco slew final gds clean
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds a hash of its inputs and settings and is only rewritten
# when the hash differs.
define stamp
	@mkdir -p $(dir $@)
	@{ cat $(filter-out FORCE,$^); echo "$(1)"; } | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

FORCE:

$(BUILD)/stamps/synth: $(RTL) flow/config.mk flow/synth.tcl flow/netlist_order.py constraints/func.sdc FORCE
	$(call stamp,synth)

$(BUILD)/stamps/floorplan: flow/floorplan.tcl flow/pdn.tcl flow/views.tcl FORCE
	$(call stamp,$(CORE_WIDTH) threads $(THREADS))

$(BUILD)/stamps/place: flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/views.tcl constraints/func.sdc FORCE
	$(call stamp,$(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(REPAIR_SETUP) threads $(THREADS))

$(BUILD)/stamps/cts: flow/cts.tcl flow/gate_split.tcl flow/views.tcl constraints/func.sdc FORCE
	$(call stamp,cts threads $(THREADS))

$(BUILD)/stamps/hold: flow/hold.tcl flow/hold_shift.tcl flow/views.tcl constraints/func.sdc constraints/shift.sdc FORCE
	$(call stamp,$(REPAIR_HOLD) threads $(THREADS))

$(BUILD)/stamps/grt: flow/global_route.tcl flow/views.tcl constraints/func.sdc FORCE
	$(call stamp,grt threads $(THREADS))

$(BUILD)/stamps/route: flow/detail_route.tcl flow/views.tcl FORCE
	$(call stamp,route threads $(THREADS))

$(BUILD)/stamps/eco: flow/eco_extract.tcl flow/eco.tcl flow/eco_shift.tcl flow/eco_route.tcl flow/eco_hold_swaps.tcl flow/eco_hold_shift.tcl flow/eco_clock.tcl flow/views.tcl constraints/func.sdc constraints/shift.sdc FORCE
	$(call stamp,eco threads $(THREADS))

$(BUILD)/stamps/slew: flow/eco_slew.tcl flow/eco_ports.tcl flow/eco_setup.tcl flow/eco_slew_hold.tcl flow/views.tcl constraints/func.sdc FORCE
	$(call stamp,slew threads $(THREADS))

$(BUILD)/stamps/final: flow/final.tcl FORCE
	$(call stamp,final threads $(THREADS))

# ----------------------------------------------------------------------------
# Model and test cases
# ----------------------------------------------------------------------------
check-model:
	$(PYTHON) model/check_numerics.py
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) model/gen_cases.py

# The channel-class draws of the model checks at full size: 1,000 channels
# of each class at each SNR (about 20 minutes on one core)
model-draws:
	$(PYTHON) model/check_numerics.py --only-classes --channels 1000

# ----------------------------------------------------------------------------
# Synthesis (ORFS front end)
# ----------------------------------------------------------------------------
ORFS_WORK    := $(PROJECT_ROOT)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/pmi/base
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_SL *_ASAP7_75t_R

synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	rm -rf $(ORFS_WORK)
	TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	    WORK_HOME=$(ORFS_WORK) \
	    NUM_CORES=$(THREADS) \
	    DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	    $(ORFS_RESULTS)/1_2_yosys.v
	$(PYTHON) flow/netlist_order.py $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/pmi/base/synth_stat.txt $(BUILD)/1_synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan, power grid, placement
# ----------------------------------------------------------------------------
OPENROAD := openroad -no_init -exit -threads $(THREADS)

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/stamps/floorplan
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb $(BUILD)/stamps/place
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/3_place.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Clock trees, routing, final database and stream
# ----------------------------------------------------------------------------
STAGE = STAGE_IN=$< STAGE_OUT=$@ STAGE_DIR=$(PROJECT_ROOT)/$(BUILD) $(OPENROAD)

cts: $(BUILD)/4_cts.odb
$(BUILD)/4_1_tree.odb: $(BUILD)/3_place.odb $(BUILD)/stamps/cts
	$(STAGE) flow/cts.tcl 2>&1 | tee $(BUILD)/4_1_tree.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/4_2_hold.odb: $(BUILD)/4_1_tree.odb $(BUILD)/stamps/hold
	$(STAGE) flow/hold.tcl 2>&1 | tee $(BUILD)/4_2_hold.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/4_cts.odb: $(BUILD)/4_2_hold.odb $(BUILD)/stamps/hold
	$(STAGE) flow/hold_shift.tcl 2>&1 | tee $(BUILD)/4_cts.log; test $${PIPESTATUS[0]} -eq 0

grt: $(BUILD)/5_1_grt.odb
$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(BUILD)/stamps/grt
	$(STAGE) flow/global_route.tcl 2>&1 | tee $(BUILD)/5_1_grt.log; test $${PIPESTATUS[0]} -eq 0

route: $(BUILD)/5_2_route.odb
$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(BUILD)/stamps/route
	$(STAGE) flow/detail_route.tcl 2>&1 | tee $(BUILD)/5_2_route.log; test $${PIPESTATUS[0]} -eq 0

# The ECO on the routed database: functional and shift-mode hold, then
# clock skew by threshold swaps on the rerouted and extracted database
eco: $(BUILD)/5_3_eco.odb
$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb $(BUILD)/stamps/eco
	STAGE_IN=$< STAGE_DIR=$(PROJECT_ROOT)/$(BUILD) \
	    $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(BUILD)/5_3_eco_extract.log; test $${PIPESTATUS[0]} -eq 0
	STAGE_IN=$< STAGE_OUT=$(BUILD)/5_3_eco_unrouted.odb STAGE_DIR=$(PROJECT_ROOT)/$(BUILD) \
	    $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/5_3_eco.log; test $${PIPESTATUS[0]} -eq 0
	STAGE_IN=$(BUILD)/5_3_eco_unrouted.odb STAGE_OUT=$(BUILD)/5_3_eco_shift.odb STAGE_DIR=$(PROJECT_ROOT)/$(BUILD) \
	    $(OPENROAD) flow/eco_shift.tcl 2>&1 | tee $(BUILD)/5_3_eco_shift.log; test $${PIPESTATUS[0]} -eq 0
	STAGE_IN=$(BUILD)/5_3_eco_shift.odb STAGE_OUT=$(BUILD)/5_3_eco_routed.odb STAGE_DIR=$(PROJECT_ROOT)/$(BUILD) \
	    $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(BUILD)/5_3_eco_route.log; test $${PIPESTATUS[0]} -eq 0
	STAGE_IN=$(BUILD)/5_3_eco_routed.odb STAGE_DIR=$(PROJECT_ROOT)/$(BUILD) ECO_SPEF=5_3_eco_clock.spef \
	    $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(BUILD)/5_3_eco_clock_extract.log; test $${PIPESTATUS[0]} -eq 0
	STAGE_IN=$(BUILD)/5_3_eco_routed.odb STAGE_DIR=$(PROJECT_ROOT)/$(BUILD) \
	    $(OPENROAD) flow/eco_hold_shift.tcl 2>&1 | tee $(BUILD)/5_3_eco_hold_shift.log; test $${PIPESTATUS[0]} -eq 0
	STAGE_IN=$(BUILD)/5_3_eco_routed.odb STAGE_OUT=$@ STAGE_DIR=$(PROJECT_ROOT)/$(BUILD) \
	    $(OPENROAD) flow/eco_clock.tcl 2>&1 | tee $(BUILD)/5_3_eco_clock.log; test $${PIPESTATUS[0]} -eq 0

# Slew misses that the reroute left, by threshold swaps at SS alone; the
# report hop's port paths, by threshold swaps at SS alone (eco_ports.tcl);
# setup misses left at SS, by threshold swaps (eco_setup.tcl); slew misses
# at FF alone; and hold at FF alone through the swapped cells
slew: $(BUILD)/5_4_slew.odb
$(BUILD)/5_4_slew.odb: $(BUILD)/5_3_eco.odb $(BUILD)/stamps/slew
	STAGE_IN=$< STAGE_OUT=$(BUILD)/5_4_slew_ss.odb STAGE_DIR=$(PROJECT_ROOT)/$(BUILD) ECO_SLEW_CORNER=SS \
	    $(OPENROAD) flow/eco_slew.tcl 2>&1 | tee $(BUILD)/5_4_slew_ss.log; test $${PIPESTATUS[0]} -eq 0
	STAGE_IN=$(BUILD)/5_4_slew_ss.odb STAGE_OUT=$(BUILD)/5_4_ports.odb STAGE_DIR=$(PROJECT_ROOT)/$(BUILD) \
	    $(OPENROAD) flow/eco_ports.tcl 2>&1 | tee $(BUILD)/5_4_ports.log; test $${PIPESTATUS[0]} -eq 0
	STAGE_IN=$(BUILD)/5_4_ports.odb STAGE_OUT=$(BUILD)/5_4_setup.odb STAGE_DIR=$(PROJECT_ROOT)/$(BUILD) \
	    $(OPENROAD) flow/eco_setup.tcl 2>&1 | tee $(BUILD)/5_4_setup.log; test $${PIPESTATUS[0]} -eq 0
	STAGE_IN=$(BUILD)/5_4_setup.odb STAGE_OUT=$(BUILD)/5_4_slew_ff.odb STAGE_DIR=$(PROJECT_ROOT)/$(BUILD) ECO_SLEW_CORNER=FF \
	    $(OPENROAD) flow/eco_slew.tcl 2>&1 | tee $(BUILD)/5_4_slew_ff.log; test $${PIPESTATUS[0]} -eq 0
	STAGE_IN=$(BUILD)/5_4_slew_ff.odb STAGE_DIR=$(PROJECT_ROOT)/$(BUILD) \
	    ECO_SLEW_SWAPS="$(BUILD)/5_4_slew_ss_swaps.txt $(BUILD)/5_4_ports_swaps.txt $(BUILD)/5_4_setup_swaps.txt $(BUILD)/5_4_slew_ff_swaps.txt" \
	    $(OPENROAD) flow/eco_slew_hold.tcl 2>&1 | tee $(BUILD)/5_4_slew_hold.log; test $${PIPESTATUS[0]} -eq 0
	cp $(BUILD)/5_4_slew_ff.odb $@

final: $(BUILD)/6_final.odb
$(BUILD)/6_final.odb: $(BUILD)/5_4_slew.odb $(BUILD)/stamps/final
	$(STAGE) flow/final.tcl 2>&1 | tee $(BUILD)/6_final.log; test $${PIPESTATUS[0]} -eq 0

# The SRAM views have no layout, so their cells stay empty in the stream.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BUILD)/klayout.lyt \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	    --reference-dir $(PROJECT_ROOT)/$(BUILD) \
	    --map-files $(wildcard $(PLATFORM_DIR)/*map)
	GDS_ALLOW_EMPTY=fakeram_256x128 klayout -zz -rd design_name=pmi \
	    -rd in_def=$(PROJECT_ROOT)/$(BUILD)/6_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds" \
	    -rd seal_file="" \
	    -rd out_file=$(PROJECT_ROOT)/$@ \
	    -rd tech_file=$(PROJECT_ROOT)/$(BUILD)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/6_gds.log; test $${PIPESTATUS[0]} -eq 0

# The committed picture of the routed layout
picture: $(BUILD)/6_final.gds
	$(PYTHON_EXE) flow/gds_image.py $(BUILD)/6_final.gds $(PLATFORM_DIR)/KLayout/asap7.lyp runs/layout.png

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------
unit:
	BUILD=$(PROJECT_ROOT)/build/unit tests/unit/run.sh
	BUILD=$(PROJECT_ROOT)/build/unit/periphery tests/unit/periphery/run.sh

# ----------------------------------------------------------------------------
# Scan shift and four-state simulation
# ----------------------------------------------------------------------------
SCAN_NETLIST ?= $(BUILD)/6_final.v
SIM_THREADS  ?= 4

scan-sim:
	SCAN_NETLIST=$(SCAN_NETLIST) BUILD=$(PROJECT_ROOT)/build/scan THREADS=$(SIM_THREADS) tests/scan/run.sh

fourstate:
	BUILD=$(PROJECT_ROOT)/build/fourstate tests/fourstate/run.sh

equivalence:
	BUILD=$(PROJECT_ROOT)/build/equivalence tests/equivalence/run.sh

# ----------------------------------------------------------------------------
# Hop and running-sum latency
# ----------------------------------------------------------------------------
# Left out of ci because the build of the whole block takes about a minute
hops:
	BUILD=$(PROJECT_ROOT)/build/hops tests/hops/run.sh

# ----------------------------------------------------------------------------
# Sign-off and own checks
# ----------------------------------------------------------------------------
bench:
	signoff run signoff/pmi.toml --only lock,design,bench,mutants,coverage

early: $(BUILD)/3_place.odb
	signoff run signoff/pmi.toml --early $(BUILD)/3_place.odb

CHECK_FLOORPLAN_DB ?= $(BUILD)/3_place.odb
CHECK_UTILIZATION_MAX ?=
check-floorplan: $(CHECK_FLOORPLAN_DB)
	CHECK_DB=$(CHECK_FLOORPLAN_DB) CHECK_UTILIZATION_MAX=$(CHECK_UTILIZATION_MAX) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log | grep FLOORPLAN; \
	    test $${PIPESTATUS[0]} -eq 0

# The clock and design checks read the final database unless CHECK_DB names
# another. The clock check loads one corner per session, and reads the final
# SPEF with the final database (CHECK_SPEF empty gives placement estimates).
CHECK_DB   ?= $(BUILD)/6_final.odb
CHECK_SPEF ?= $(if $(filter %6_final.odb,$(CHECK_DB)),$(BUILD)/6_final.spef)

check-clock: $(CHECK_DB)
	@mkdir -p $(BUILD)
	@status=0; for corner in SS TT FF; do \
	    CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$$corner $(OPENROAD) flow/check_clock.tcl > $(BUILD)/check_clock_$$corner.log 2>&1 || status=1; \
	    grep CLOCK $(BUILD)/check_clock_$$corner.log; \
	done; exit $$status

# Clock design aims below the limits of 350 ps and 80 ps, which cover the
# difference between two builds: the tree stage on placement estimates and
# the routed layout on its extraction before the ECO, at SS, TT and FF.
CLOCK_AIM ?= 330 70

check-clock-aim: $(BUILD)/4_cts.odb $(BUILD)/5_3_eco.odb
	@status=0; for stage in tree:4_cts.odb: routed:5_2_route.odb:$(BUILD)/5_3_eco_before.spef; do \
	    name=$${stage%%:*}; rest=$${stage#*:}; db=$${rest%%:*}; spef=$${rest#*:}; \
	    for corner in SS TT FF; do \
	        CHECK_DB=$(BUILD)/$$db CHECK_SPEF=$$spef CHECK_CORNER=$$corner CHECK_AIM="$(CLOCK_AIM)" \
	            $(OPENROAD) flow/check_clock.tcl > $(BUILD)/check_clock_aim_$${name}_$$corner.log 2>&1 || status=1; \
	        echo "$$name $$corner:"; grep "CLOCK FAIL\|CLOCK PASS: clk_core within\|CLOCK clk_core \|CLOCK CHECK" $(BUILD)/check_clock_aim_$${name}_$$corner.log; \
	    done; \
	done; exit $$status

# The flow's setup and hold on the final extraction, one mode and corner per
# session; hold must reach the ECO's aim of 5 ps
HOLD_AIM ?= 5

check-timing: $(CHECK_DB)
	@mkdir -p $(BUILD)
	@status=0; for mode in func shift; do for corner in SS TT FF; do \
	    CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(BUILD)/6_final.spef CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_HOLD_AIM=$(HOLD_AIM) \
	        $(OPENROAD) flow/check_timing.tcl > $(BUILD)/check_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep "^TIMING" $(BUILD)/check_timing_$${mode}_$$corner.log; \
	done; done; exit $$status

check-design: $(CHECK_DB)
	@mkdir -p $(BUILD)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check_design.tcl 2>&1 | tee $(BUILD)/check_design.log | grep DESIGN; \
	    test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Stack timing
# ----------------------------------------------------------------------------
# Two abutted instances, u1 above u0, timed flat at SS for setup and FF for
# hold, in the functional and the shift mode. A run without parasitics or
# clock trees needs STACK_NO_SPEF=1 or STACK_IDEAL_CLOCKS=1 and is marked
# as not for sign-off.
STACK_WORK         ?= $(BUILD)/stack
STACK_NETLIST      ?= $(BUILD)/6_final.v
STACK_SPEF_SS      ?= $(BUILD)/6_final.spef
STACK_SPEF_FF      ?= $(BUILD)/6_final.spef
STACK_SDC_FUNC     ?= flow/stack_func.sdc
STACK_SDC_SHIFT    ?= flow/stack_shift.sdc
STACK_NO_SPEF      ?= 0
STACK_IDEAL_CLOCKS ?= 0
STACK_THREADS      ?= 4

stack-timing:
	@mkdir -p $(STACK_WORK)
	@rm -f $(STACK_WORK)/pmi_stack.v $(STACK_WORK)/stack_*.rows
	@test -f $(STACK_NETLIST) || { echo "STACK FAIL: missing $(STACK_NETLIST)"; exit 1; }
	$(PYTHON) flow/stack_netlist.py $(STACK_NETLIST) $(STACK_WORK)/pmi_stack.v
	@status=0; \
	for session in func:SS func:FF shift:SS shift:FF; do \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    spef=$(STACK_SPEF_SS); sdc=$(STACK_SDC_FUNC); \
	    test $$corner = FF && spef=$(STACK_SPEF_FF); \
	    test $$mode = shift && sdc=$(STACK_SDC_SHIFT); \
	    echo "stack-timing: $$mode $$corner"; \
	    STACK_MODE=$$mode STACK_CORNER=$$corner STACK_SDC=$$sdc STACK_SPEF=$$spef \
	    STACK_NETLIST=$(STACK_NETLIST) STACK_WRAPPER=$(STACK_WORK)/pmi_stack.v \
	    STACK_NO_SPEF=$(STACK_NO_SPEF) STACK_IDEAL_CLOCKS=$(STACK_IDEAL_CLOCKS) \
	    STACK_RESULT=$(STACK_WORK)/stack_$${mode}_$${corner}.rows \
	    sta -no_init -exit -threads $(STACK_THREADS) flow/stack_timing.tcl \
	        > $(STACK_WORK)/stack_$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep '^STACK' $(STACK_WORK)/stack_$${mode}_$${corner}.log; \
	done; \
	$(PYTHON) flow/stack_table.py $(STACK_WORK) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Stream, abstract, netlist, parasitics, SDCs and Liberty of the final
# database, with the pin, abstract and port-arc checks. Each Liberty view is
# written in a session of its own, one mode and corner at a time, because
# with several corners loaded the fast view takes the slow clock-to-output.
# Only the view SDC's own session reads set_driving_cell.
VIEWS         ?= $(BUILD)/views
VIEWS_MODES   ?= func shift
VIEWS_CORNERS ?= SS TT FF
VIEWS_JOBS    ?= 1
VIEW_SESSION   = openroad -no_init -exit -threads 1

views:
	@for file in $(BUILD)/6_final.odb $(BUILD)/6_final.gds; do \
	    test -f $$file || { echo "VIEWS FAIL: missing $$file"; exit 1; }; done
	@mkdir -p $(VIEWS)/work
	cp $(BUILD)/6_final.gds $(VIEWS)/pmi.gds
	for mode in $(VIEWS_MODES); do cp constraints/$$mode.sdc $(VIEWS)/pmi_$$mode.sdc; done
	VIEWS_DB=$(BUILD)/6_final.odb VIEWS_DIR=$(VIEWS) \
	    $(VIEW_SESSION) flow/handoff_views.tcl > $(VIEWS)/work/views.log 2>&1
	$(PYTHON) flow/handoff_spef.py $(VIEWS)/pmi.spef $(VIEWS)/work/pmi.early.spef $(VIEWS)/work/pmi.late.spef
	@status=0; \
	$(PYTHON) flow/handoff_lef.py $(VIEWS)/pmi.lef $(VIEWS)/pmi.pins || status=1; \
	$(PYTHON) flow/handoff_pins.py $(VIEWS)/pmi.pins || status=1; \
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do echo $$mode $$corner; done; done | \
	xargs -P $(VIEWS_JOBS) -L 1 sh -c ' \
	    log=$(VIEWS)/work/pmi_$$0_$$1; \
	    VIEWS_MODE=$$0 VIEWS_CORNER=$$1 VIEWS_DB=$(BUILD)/6_final.odb VIEWS_DIR=$(VIEWS) PYTHON=$(PYTHON) \
	        /usr/bin/time -f "%e s %M kB" -o $$log.sdc.time $(VIEW_SESSION) flow/handoff_sdc.tcl > $$log.sdc.log 2>&1 \
	    && VIEWS_MODE=$$0 VIEWS_CORNER=$$1 VIEWS_DB=$(BUILD)/6_final.odb VIEWS_DIR=$(VIEWS) PYTHON=$(PYTHON) \
	        /usr/bin/time -f "%e s %M kB" -o $$log.model.time $(VIEW_SESSION) flow/handoff_model.tcl > $$log.model.log 2>&1 \
	    && VIEWS_MODE=$$0 VIEWS_CORNER=$$1 VIEWS_DB=$(BUILD)/6_final.odb VIEWS_DIR=$(VIEWS) PYTHON=$(PYTHON) \
	        /usr/bin/time -f "%e s %M kB" -o $$log.early.time $(VIEW_SESSION) flow/handoff_early.tcl > $$log.early.log 2>&1 \
	    && VIEWS_NAME=pmi_$$0_$$1 VIEWS_DIR=$(VIEWS) \
	        sta -no_init -exit flow/handoff_arcs.tcl > $$log.arcs.log 2>&1; \
	    rc=$$?; grep -h "^HANDOFF" $$log.sdc.log $$log.model.log $$log.early.log $$log.arcs.log; exit $$rc' || status=1; \
	{ printf "Mode\tCorner\tClock\tEarly ps\tLate ps\n"; \
	  for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	      cat $(VIEWS)/work/pmi_$${mode}_$${corner}.insertion || status=1; done; done; } > $(VIEWS)/pmi_insertion.tsv; \
	$(PYTHON) flow/handoff_compare.py $(VIEWS)/work $(VIEWS) --modes "$(VIEWS_MODES)" --corners "$(VIEWS_CORNERS)" || status=1; \
	exit $$status

# The two-instance column on the Liberty views, beside a flat stack-timing
# run on the same layout (STACK_FLAT) where one is given.
STACK_FLAT ?=

views-stack:
	@mkdir -p $(VIEWS)/stack
	$(PYTHON) flow/stack_netlist.py $(VIEWS)/pmi.v $(VIEWS)/stack/pmi_stack.v
	@status=0; \
	for session in func:SS func:FF shift:SS shift:FF; do \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    STACK_MODE=$$mode STACK_CORNER=$$corner VIEWS_DIR=$(VIEWS) \
	    STACK_WRAPPER=$(VIEWS)/stack/pmi_stack.v STACK_SDC=flow/stack_$$mode.sdc \
	    STACK_RESULT=$(VIEWS)/stack/stack_views_$${mode}_$${corner}.rows \
	    sta -no_init -exit flow/handoff_stack.tcl > $(VIEWS)/stack/stack_views_$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -h '^STACK' $(VIEWS)/stack/stack_views_$${mode}_$${corner}.log; \
	done; \
	$(PYTHON) flow/handoff_stack_table.py $(VIEWS)/stack $(if $(STACK_FLAT),--flat $(STACK_FLAT)) || status=1; \
	exit $$status

# The whole sign-off from a clean checkout: every stage to the stream, then
# the sign-off command and the project's own checks on the final database.
# Every check runs, and the target fails if any of them failed. SIGNOFF_OUT
# names another folder for the sign-off reports.
signoff: $(BUILD)/6_final.gds
	@status=0; \
	signoff run signoff/pmi.toml -D build=$(BUILD) --record $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)) || status=1; \
	$(MAKE) check-floorplan CHECK_FLOORPLAN_DB=$(BUILD)/6_final.odb CHECK_UTILIZATION_MAX=55 || status=1; \
	$(MAKE) check-design || status=1; \
	$(MAKE) check-clock || status=1; \
	$(MAKE) check-clock-aim || status=1; \
	$(MAKE) check-timing || status=1; \
	$(MAKE) stack-timing || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) hops || status=1; \
	exit $$status

# The continuous-integration set: model, unit benches, testbench and
# mutants, then the flow through placement with the early sign-off and the
# floorplan rules. CI places without timing-driven mode and setup repair,
# which together take about two hours; the early checks judge constraints
# and taps, not slack.
ci: check-model unit bench
	$(MAKE) place early check-floorplan GPL_TIMING_DRIVEN=0 REPAIR_SETUP=0

clean:
	rm -rf $(BUILD)
