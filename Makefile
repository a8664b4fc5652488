SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

BUILD     := build
NUM_CORES ?= 4

# Lanes per beam. A count other than the planned four builds in its own folder.
LANES ?= 4
ifneq ($(LANES),4)
BUILD := build/lanes_$(LANES)
endif
export NUM_CORES

include tools/tools.mk

# KIT
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_LIST      ?= LVT RVT
vt_tag        = $(if $(filter SLVT,$(1)),SL,$(patsubst %VT,%,$(1)))
cell_libs     = $(foreach vt,$(VT_LIST),$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))

export TECH_LEF    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF      := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export SET_RC_TCL  := $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RCX_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
SRAM_LEF           := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_TECH           := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES          := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
GDS_MERGE          := QT_QPA_PLATFORM=offscreen klayout -zz -r
SRAM_LIB           := $(LIB_DIR)/fakeram_256x64.lib
SLOW_CELL_LIBS     := $(call cell_libs,SS)
FAST_CELL_LIBS     := $(call cell_libs,FF)
TYPICAL_CELL_LIBS  := $(call cell_libs,TT)

# The platform's weak cells are barred everywhere. Synthesis also gets no scan
# flops and no flops without a scan twin, so that every register can be swapped.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* \
                         ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF*

# DESIGN
RTL_FILES ?= $(wildcard rtl/*.sv)
export FLOW_DIR         := flow
export SCAN_ENABLE_PORT := scan_en
export TEST_MODE_PORT := test_mode
export SCAN_IN_PORT     := scan_in
export SCAN_OUT_PORT    := scan_out
export SCAN_OUT_BUFFER  := BUFx2_ASAP7_75t_R

# Per level: the flow's SDC, the macros, and the blocks that stay boxes.
VIEWS                    := $(BUILD)/sic_beam/views
SDC_sic_beam             := constraints/sic_beam_func.sdc
SDC_sic_top              := constraints/sic_top_func.sdc
MACRO_LEFS_sic_beam      := $(SRAM_LEF)
MACRO_LEFS_sic_top       := $(VIEWS)/sic_beam.lef
SLOW_MACRO_LIBS_sic_beam := $(SRAM_LIB)
SLOW_MACRO_LIBS_sic_top  := $(VIEWS)/sic_beam_slow.lib
FAST_MACRO_LIBS_sic_beam := $(SRAM_LIB)
FAST_MACRO_LIBS_sic_top  := $(VIEWS)/sic_beam_fast.lib
BLACKBOXES_sic_beam      :=
BLACKBOXES_sic_top       := sic_beam
ASYNC_RESETS_sic_beam    :=
ASYNC_RESETS_sic_top     := rst_n axi_rst_n
CHECKS_sic_beam          := utilization macros pins layers
CHECKS_sic_top           := outline macros pins layers
LATENCY_sic_top           = $(ROUTED_VIEWS)/sic_beam_slow.latency
# The top's joint estimator lost 17 ps from its synthesis estimate to the
# routed layout, which the ECO could not win back (run P15), so its synthesis
# aims 40 ps past the constraints' 25 ps of setup uncertainty.
SYNTH_SETUP_UNCERTAINTY_sic_top := 65
GDS_MACROS_sic_top       := $(BUILD)/sic_beam/final.gds
$(BUILD)/sic_top/gds.sum: $(BUILD)/sic_beam/final.gds

FLOW_SCRIPTS = $(addprefix $(FLOW_DIR)/,load.tcl report.tcl scan.tcl spares.tcl $(1).tcl) $(wildcard $(FLOW_DIR)/$(1)_*.tcl) $(LAYOUT_HOOKS)
LEFS         = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS_$(1))

.PHONY: all ci place route routed-checks signoff synth views routed-views pictures routed-pictures early bench bench-lanes-fault bench-alignment-fault mutants checks check-fault equivalence clean FORCE
all: place views checks pictures

# What CI runs on every landing: both levels through the ECO stage and GDS,
# the own checks, the bench through sign-off and the proofs and simulations of
# the final netlists. The bench's coverage and mutant runs build the top
# testbench twice more at each level, which can take CI past its limit, so they
# run in make signoff only.
ci: place views route checks early routed-checks sram-paths sram-paths-fault bench equivalence scan-shift scan-shift-fault reset-x reset-x-fault \
    bench-cases bench-cases-fault spares spares-fault disable-paths disable-paths-final disable-paths-fault
place: detail-sic_beam detail-sic_top
route: gds-sic_beam gds-sic_top
routed-checks: routed-slack-sic_beam routed-slack-sic_top routed-slack-fault
synth: synth-sic_beam synth-sic_top
pictures: picture-sic_beam picture-sic_top
early: early-sic_beam early-sic_top
bench: bench-sic_beam bench-sic_top
mutants: mutants-sic_beam mutants-sic_top
checks: check-sic_beam check-sic_top check-fault vt-sic_beam vt-sic_top vt-fault slack-sic_beam slack-sic_top slack-fault
equivalence: equivalence-sic_beam equivalence-sic_top

# $(call stamp,FILES,WORDS) writes the checksums of FILES and the WORDS to the
# target, and touches it only when they differ from what it holds. A stage
# depends on its stamp alone, so it is redone when the content of its inputs
# or settings changes, never for a date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# $(call run,LOG) runs the recipe's command into a log, and shows its end on failure.
run = > $(1) 2>&1 || { tail -30 $(1); exit 1; }

# Environment of a layout step of level $(1).
stage_env = DESIGN_NAME=$(1) SDC_FILE=$(SDC_$(1)) SYNTH_NETLIST=$(BUILD)/$(1)/synth.v \
            ADDITIONAL_LEFS="$(MACRO_LEFS_$(1))" \
            SLOW_LIB_FILES="$(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS_$(1))" \
            FAST_LIB_FILES="$(FAST_CELL_LIBS) $(FAST_MACRO_LIBS_$(1))" \
            TYPICAL_LIB_FILES="$(TYPICAL_CELL_LIBS) $(SRAM_LIB)" \
            SCAN_CHAIN_REPORT=$(BUILD)/$(1)/reports/scan_chains.txt \
            REPORT_DIR=$(BUILD)/$(1)/reports

# SYNTHESIS
synth-%: $(BUILD)/%/synth.v ;

$(BUILD)/%/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_$*) tools/synth.tcl $(SLOW_MACRO_LIBS_$*),$* $(VT_LIST) $(SYNTH_DONT_USE) $(SYNTH_SETUP_UNCERTAINTY_$*) LANES=$(LANES) $(SYNTH_BY_MODULE))

$(BUILD)/sic_top/synth.sum: $(VIEWS)/sic_beam_slow.lib
$(BUILD)/sic_top/floorplan.sum: $(VIEWS)/sic_beam_fast.lib

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sum
	@echo "synthesis $*"
	@mkdir -p $(@D)/reports $(@D)/logs
	@rm -rf $(@D)/stages
	@SYNTH_TOP=$* SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/stages SYNTH_REPORTS=$(@D)/reports \
	SYNTH_THREADS=$(NUM_CORES) SYNTH_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SLOW_MACRO_LIBS_$*)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LEFS="$(call LEFS,$*)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(SDC_$*) \
	SYNTH_SETUP_UNCERTAINTY="$(SYNTH_SETUP_UNCERTAINTY_$*)" SYNTH_DEFINES="SIC_LANES=$(LANES)" \
	SYNTH_BY_MODULE="$(SYNTH_BY_MODULE)" $(SYNTHESIZE) $(call run,$(@D)/logs/synth.log)

# Cells of each unit, from a synthesis that keeps every module's border but
# optimizes across it. The top's also needs the partition's views.
modules-%: FORCE
	@$(MAKE) --no-print-directory synth-$* BUILD=$(BUILD)/modules VIEWS=$(VIEWS) SYNTH_BY_MODULE=1
	@python3 scripts/module_cells.py $(BUILD)/modules/$*/synth.v $*

# LAYOUT STAGES
# floorplan: outline, scan swap, macros, pins, taps and power grid
# place: global placement and scan stitching
# detail: repair and detailed placement
floorplan-%: $(BUILD)/%/floorplan.odb ;
globalplace-%: $(BUILD)/%/place.odb ;
detail-%: $(BUILD)/%/detail.odb ;

$(BUILD)/%/floorplan.sum: FORCE | $(BUILD)/%/synth.v
	$(call stamp,$(BUILD)/$*/synth.v $(SDC_$*) $(call FLOW_SCRIPTS,$*) $(FLOW_DIR)/floorplan.tcl \
	    $(MACRO_LEFS_$*) $(SLOW_MACRO_LIBS_$*) $(FAST_MACRO_LIBS_$*),$(VT_LIST) $(DONT_USE_CELLS))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.sum
	@echo "floorplan $*"
	@$(call stage_env,$*) OUTPUT_DB=$@ OUTPUT_DEF=$(@D)/floorplan.def \
	$(LAYOUT) $(FLOW_DIR)/floorplan.tcl $(call run,$(@D)/logs/floorplan.log)
	@grep -E "^(outline|macros|floorplan):" $(@D)/logs/floorplan.log

$(BUILD)/%/place.sum: FORCE | $(BUILD)/%/floorplan.odb
	$(call stamp,$(BUILD)/$*/floorplan.odb $(SDC_$*) $(call FLOW_SCRIPTS,$*) $(FLOW_DIR)/place.tcl,$(VT_LIST) $(DONT_USE_CELLS))

$(BUILD)/%/place.odb: $(BUILD)/%/place.sum
	@echo "global placement $*"
	@$(call stage_env,$*) INPUT_DB=$(@D)/floorplan.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@D)/place.def \
	$(LAYOUT) $(FLOW_DIR)/place.tcl $(call run,$(@D)/logs/place.log)
	@grep -E "^(scan|place):" $(@D)/logs/place.log

$(BUILD)/%/detail.sum: FORCE | $(BUILD)/%/place.odb
	$(call stamp,$(BUILD)/$*/place.odb $(SDC_$*) $(call FLOW_SCRIPTS,$*) $(FLOW_DIR)/detail.tcl,$(VT_LIST) $(DONT_USE_CELLS))

$(BUILD)/%/detail.odb: $(BUILD)/%/detail.sum
	@echo "detailed placement $*"
	@$(call stage_env,$*) INPUT_DB=$(@D)/place.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@D)/detail.def OUTPUT_NETLIST=$(@D)/detail.v \
	$(LAYOUT) $(FLOW_DIR)/detail.tcl $(call run,$(@D)/logs/detail.log)
	@grep -E "^detail:" $(@D)/logs/detail.log

# clock tree: tree, port budgets against it, setup and hold repair
# groute: global route and repair on its parasitics
# route: detailed route and fill
# gds: the routed layout merged with the cells' and partitions' layouts (the
# merge finds a relative path from the DEF's folder, so all paths are absolute)
cts-%: $(BUILD)/%/cts.odb ;
groute-%: $(BUILD)/%/groute.odb ;
route-%: $(BUILD)/%/route.odb ;
eco-%: $(BUILD)/%/final.odb ;
gds-%: $(BUILD)/%/final.gds ;

$(BUILD)/%/cts.sum: FORCE | $(BUILD)/%/detail.odb
	$(call stamp,$(BUILD)/$*/detail.odb $(SDC_$*) $(call FLOW_SCRIPTS,$*) $(FLOW_DIR)/cts.tcl $(SLOW_MACRO_LIBS_$*) $(FAST_MACRO_LIBS_$*) $(LATENCY_$*),$(VT_LIST) $(DONT_USE_CELLS))

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.sum
	@echo "clock tree $*"
	@$(call stage_env,$*) $(if $(LATENCY_$*),PARTITION_LATENCY=$(LATENCY_$*)) INPUT_DB=$(@D)/detail.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@D)/cts.def \
	$(LAYOUT) $(FLOW_DIR)/cts.tcl $(call run,$(@D)/logs/cts.log)
	@grep -E "^cts" $(@D)/logs/cts.log

$(BUILD)/%/groute.sum: FORCE | $(BUILD)/%/cts.odb
	$(call stamp,$(BUILD)/$*/cts.odb $(SDC_$*) $(call FLOW_SCRIPTS,$*) $(FLOW_DIR)/groute.tcl $(SLOW_MACRO_LIBS_$*) $(FAST_MACRO_LIBS_$*),$(VT_LIST) $(DONT_USE_CELLS))

$(BUILD)/%/groute.odb: $(BUILD)/%/groute.sum
	@echo "global route $*"
	@$(call stage_env,$*) INPUT_DB=$(@D)/cts.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@D)/groute.def \
	$(LAYOUT) $(FLOW_DIR)/groute.tcl $(call run,$(@D)/logs/groute.log)
	@grep -E "^groute|GRT-9038|GRT-9011" $(@D)/logs/groute.log

$(BUILD)/%/route.sum: FORCE | $(BUILD)/%/groute.odb
	$(call stamp,$(BUILD)/$*/groute.odb $(SDC_$*) $(call FLOW_SCRIPTS,$*) $(FLOW_DIR)/route.tcl $(SLOW_MACRO_LIBS_$*) $(FAST_MACRO_LIBS_$*),$(VT_LIST) $(DONT_USE_CELLS))

$(BUILD)/%/route.odb: $(BUILD)/%/route.sum
	@echo "detailed route $*"
	@$(call stage_env,$*) INPUT_DB=$(@D)/groute.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@D)/route.def OUTPUT_NETLIST=$(@D)/route.v \
	$(LAYOUT) $(FLOW_DIR)/route.tcl $(call run,$(@D)/logs/route.log)
	@grep -E "^route" $(@D)/logs/route.log

# eco: repair on the extracted parasitics of the routed layout, and an
# incremental route; its database is the level's final one
$(BUILD)/%/eco.sum: FORCE | $(BUILD)/%/route.odb
	$(call stamp,$(BUILD)/$*/route.odb $(BUILD)/$*/reports/route.spef $(SDC_$*) $(call FLOW_SCRIPTS,$*) $(FLOW_DIR)/eco.tcl $(SLOW_MACRO_LIBS_$*) $(FAST_MACRO_LIBS_$*),$(VT_LIST) $(DONT_USE_CELLS))

$(BUILD)/%/final.odb: $(BUILD)/%/eco.sum
	@echo "eco $*"
	@$(call stage_env,$*) INPUT_DB=$(@D)/route.odb INPUT_SPEF=$(@D)/reports/route.spef OUTPUT_DB=$@ \
	OUTPUT_DEF=$(@D)/final.def OUTPUT_NETLIST=$(@D)/final.v OUTPUT_SPEF=$(@D)/reports/final.spef \
	$(LAYOUT) $(FLOW_DIR)/eco.tcl $(call run,$(@D)/logs/eco.log)
	@grep -E "^eco" $(@D)/logs/eco.log

$(BUILD)/%/gds.sum: FORCE | $(BUILD)/%/final.odb
	$(call stamp,$(BUILD)/$*/final.def $(FLOW_DIR)/gds.py $(call LEFS,$*) $(GDS_FILES) $(GDS_MACROS_$*) $(GDS_TECH),)

$(BUILD)/%/final.gds: $(BUILD)/%/gds.sum
	@echo "gds $*"
	@DEF_FILE=$(@D)/final.def GDS_FILE=$@ TECH_FILE=$(GDS_TECH) LEF_FILES="$(abspath $(call LEFS,$*))" CELL_GDS="$(GDS_FILES) $(abspath $(GDS_MACROS_$*))" \
	$(GDS_MERGE) $(FLOW_DIR)/gds.py $(call run,$(@D)/logs/gds.log)
	@grep -E "^gds" $(@D)/logs/gds.log

# PARTITION VIEWS
# From the partition's last database, one session a corner. The top
# synthesizes and places against these.
views: $(VIEWS)/sic_beam.lef $(VIEWS)/sic_beam_slow.lib $(VIEWS)/sic_beam_typical.lib $(VIEWS)/sic_beam_fast.lib

$(BUILD)/sic_beam/views.sum: FORCE | $(BUILD)/sic_beam/detail.odb
	$(call stamp,$(BUILD)/sic_beam/detail.odb $(SDC_sic_beam) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/views.tcl,)

$(VIEWS)/sic_beam.lef $(VIEWS)/sic_beam_slow.lib: $(BUILD)/sic_beam/views.sum
	@echo "slow views sic_beam"
	@mkdir -p $(VIEWS)
	@$(call stage_env,sic_beam) CORNERS=slow INPUT_DB=$(BUILD)/sic_beam/detail.odb \
	OUTPUT_LIB=$(VIEWS)/sic_beam_slow.lib OUTPUT_LEF=$(VIEWS)/sic_beam.lef \
	$(LAYOUT) $(FLOW_DIR)/views.tcl $(call run,$(BUILD)/sic_beam/logs/views_slow.log)

$(VIEWS)/sic_beam_%.lib: $(BUILD)/sic_beam/views.sum
	@echo "$* view sic_beam"
	@mkdir -p $(VIEWS)
	@$(call stage_env,sic_beam) CORNERS=$* INPUT_DB=$(BUILD)/sic_beam/detail.odb OUTPUT_LIB=$@ \
	$(LAYOUT) $(FLOW_DIR)/views.tcl $(call run,$(BUILD)/sic_beam/logs/views_$*.log)

# The top's clock tree and later stages time the partitions by the views of
# the routed partition, whose clock pin drives its own tree.
ROUTED_VIEWS := $(BUILD)/sic_beam/routed_views
# The slew at the partition's clock pin in place, behind the top's delay
# buffer, at each corner (flat timing of attempt 3 of run P16), for the views' latency.
CLOCK_PIN_SLEW_slow    := 38
CLOCK_PIN_SLEW_typical := 27
CLOCK_PIN_SLEW_fast    := 21
TOP_TREE_STAGES := $(addprefix $(BUILD)/sic_top/,cts.sum cts.odb groute.sum groute.odb route.sum route.odb eco.sum final.odb)
$(TOP_TREE_STAGES): private SLOW_MACRO_LIBS_sic_top := $(ROUTED_VIEWS)/sic_beam_slow.lib
$(TOP_TREE_STAGES): private FAST_MACRO_LIBS_sic_top := $(ROUTED_VIEWS)/sic_beam_fast.lib
$(BUILD)/sic_top/cts.sum: $(ROUTED_VIEWS)/sic_beam_slow.lib $(ROUTED_VIEWS)/sic_beam_fast.lib $(LATENCY_sic_top)
$(ROUTED_VIEWS)/sic_beam_%.latency: $(ROUTED_VIEWS)/sic_beam_%.lib ;
routed-views: $(addprefix $(ROUTED_VIEWS)/sic_beam_,slow.lib typical.lib fast.lib)

$(BUILD)/sic_beam/routed_views.sum: FORCE | $(BUILD)/sic_beam/final.odb
	$(call stamp,$(BUILD)/sic_beam/final.odb $(BUILD)/sic_beam/reports/final.spef $(SDC_sic_beam) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/views.tcl,$(foreach corner,slow typical fast,$(CLOCK_PIN_SLEW_$(corner))))

$(ROUTED_VIEWS)/sic_beam_%.lib: $(BUILD)/sic_beam/routed_views.sum
	@echo "$* view of the routed sic_beam"
	@mkdir -p $(ROUTED_VIEWS)
	@$(call stage_env,sic_beam) CORNERS=$* CLOCK_TREE_BUILT=1 INPUT_DB=$(BUILD)/sic_beam/final.odb OUTPUT_LIB=$@ \
	CLOCK_PIN_SLEW=$(CLOCK_PIN_SLEW_$*) \
	SPEF_FILE=$(BUILD)/sic_beam/reports/final.spef OUTPUT_LATENCY=$(ROUTED_VIEWS)/sic_beam_$*.latency \
	$(LAYOUT) $(FLOW_DIR)/views.tcl $(call run,$(BUILD)/sic_beam/logs/routed_views_$*.log)

# PICTURES
picture-%: $(BUILD)/%/detail.png ;

$(BUILD)/%/detail.png: $(BUILD)/%/detail.odb
	@DEF_FILE=$(BUILD)/$*/detail.def IMAGE=$@ IMAGE_RESOLUTION=0.1 LEF_FILES="$(call LEFS,$*)" \
	$(VIEWER) $(FLOW_DIR)/picture.tcl $(call run,$(@D)/logs/picture.log)

# The final layouts with their signal wires, about 800 pixels across.
IMAGE_RESOLUTION_sic_beam := 0.3
IMAGE_RESOLUTION_sic_top  := 0.67
routed-pictures: $(BUILD)/sic_beam/final.png $(BUILD)/sic_top/final.png

$(BUILD)/%/final.png: $(BUILD)/%/final.odb
	@DEF_FILE=$(BUILD)/$*/final.def IMAGE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$*) IMAGE_NETS=1 \
	LEF_FILES="$(call LEFS,$*)" $(VIEWER) $(FLOW_DIR)/picture.tcl $(call run,$(@D)/logs/final_picture.log)

# FLOORPLAN AND SCAN TARGETS
# The floorplan's utilization, outline, macros, pins and layers, then the
# placed layout's macros, keep-outs, pins and chains.
check_env = LEF_FILES="$(call LEFS,$(1))" SETTINGS=$(FLOW_DIR)/$(1).tcl

check-%: $(BUILD)/%/detail.odb
	@$(call check_env,$*) DEF_FILE=$(BUILD)/$*/floorplan.def CHECKS="$(CHECKS_$*)" \
	$(VIEWER) scripts/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|floorplan check|Error)"; test $${PIPESTATUS[0]} -eq 0
	@$(call check_env,$*) DEF_FILE=$(BUILD)/$*/detail.def CHECKS="macros keepouts pins chains" \
	$(VIEWER) scripts/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|floorplan check|Error)"; test $${PIPESTATUS[0]} -eq 0

# The check must fail on a placed partition with one SRAM turned to R0, and
# on one where a spare flop's D pin is taken off its tie.
check-fault: $(BUILD)/sic_beam/detail.odb
	@mkdir -p $(BUILD)/sic_beam/fault
	@awk '!done && /fakeram_256x64/ && / FN ;/ { sub(/ FN ;/, " N ;"); done = 1 } { print }' \
	    $(BUILD)/sic_beam/detail.def > $(BUILD)/sic_beam/fault/turned.def
	@if $(call check_env,sic_beam) DEF_FILE=$(BUILD)/sic_beam/fault/turned.def CHECKS="macros" \
	    $(VIEWER) scripts/check_floorplan.tcl > $(BUILD)/sic_beam/fault/check.log 2>&1; then \
	    echo "check-fault: the check passed a turned SRAM"; exit 1; fi
	@grep "^FAIL" $(BUILD)/sic_beam/fault/check.log
	@pin=$$(grep -o -m1 "( spare_[^ ]* D )" $(BUILD)/sic_beam/detail.def) && \
	    sed "s/$$pin//" $(BUILD)/sic_beam/detail.def > $(BUILD)/sic_beam/fault/untied.def
	@if $(call check_env,sic_beam) DEF_FILE=$(BUILD)/sic_beam/fault/untied.def CHECKS="chains" \
	    $(VIEWER) scripts/check_floorplan.tcl > $(BUILD)/sic_beam/fault/untied.log 2>&1; then \
	    echo "check-fault: the check passed a spare flop with an open input"; exit 1; fi
	@grep "^FAIL" $(BUILD)/sic_beam/fault/untied.log
	@echo "check-fault: the check failed on the turned SRAM and on the open spare input, as it must"

# SLVT share of the placed cells.
vt-%: $(BUILD)/%/final.odb
	@python3 scripts/check_vt.py $(BUILD)/$*/final.v 28

# A copy of the partition with every RVT cell turned SLVT must fail.
vt-fault: $(BUILD)/sic_beam/final.odb
	@mkdir -p $(BUILD)/sic_beam/fault
	@sed -E 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(BUILD)/sic_beam/final.v > $(BUILD)/sic_beam/fault/slvt.v
	@if python3 scripts/check_vt.py $(BUILD)/sic_beam/fault/slvt.v 28; then \
	    echo "FAIL  Vt check passed an SLVT share over 28%"; exit 1; \
	else echo "PASS  Vt check fails on an SLVT share over 28%"; fi

# SIGN-OFF ITEMS
# Constraints and taps on the placed layout, and the RTL's own checks.
early-%: $(BUILD)/%/detail.odb views routed-views
	signoff run signoff/$*.toml -j $(NUM_CORES) --early $(BUILD)/$*/detail.def --out $(BUILD)/signoff/$*.early

ifeq ($(LANES),4)
bench-%:
	signoff run signoff/$*.toml -j $(NUM_CORES) --only lock,design,bench --out $(BUILD)/signoff/$*.bench
else
# Another lane count is defined for the simulator, because the bench may not
# override the design's parameters. The bench is built with Verilator, the
# simulator of the sign-off bench, because the project's simulator fails the
# exact run even at four lanes (run L1). Every run of the design's bench list
# must end with BENCH PASS and print no BENCH FAIL. BENCH_RTL and BENCH_RUNS
# take another copy of the RTL and a single run, for the fault run below.
BENCH_DIR  = $(BUILD)/bench/$*
BENCH_RTL ?= rtl
BENCH_RUNS ?=

bench-%: FORCE
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    designs/$*.json | sed 's#^rtl/#$(BENCH_RTL)/#' > $(BENCH_DIR)/files.f
	@if [ -n "$(BENCH_RUNS)" ]; then echo "$(BENCH_RUNS)"; else \
	    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/$*.json; \
	 fi > $(BENCH_DIR)/runs.txt
	@echo "bench $* at $(LANES) lanes: building"
	@verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module sic_top_tb \
	    -DSIC_LANES=$(LANES) --timescale 1ns/1ps -Mdir $(BENCH_DIR)/obj -j $(NUM_CORES) \
	    $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SRAM_MODEL) -f $(BENCH_DIR)/files.f \
	    $(call run,$(BENCH_DIR)/build.log)
	@failed=0; \
	while read -r plusargs; do \
	    name=$$(echo $$plusargs | tr -d '+' | tr ' =' '_-'); \
	    $(BENCH_DIR)/obj/Vsic_top_tb $$plusargs +period_ns=0.7407 > $(BENCH_DIR)/$$name.log 2>&1 < /dev/null; \
	    if grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$name.log; then \
	        echo "PASS  $$plusargs"; \
	    else \
	        echo "FAIL  $$plusargs"; grep -m 5 "BENCH FAIL\|Assertion\|rror" $(BENCH_DIR)/$$name.log; failed=1; \
	    fi; \
	    grep "^FIGURE" $(BENCH_DIR)/$$name.log || true; \
	done < $(BENCH_DIR)/runs.txt; \
	if [ $$failed -eq 0 ]; then echo "bench $* at $(LANES) lanes passed"; else echo "bench $* at $(LANES) lanes failed"; exit 1; fi
endif

# A copy of the RTL whose scheduler sends beats at the four-lane rate, and
# no longer checks its own pacing, must fail the two-lane workload run.
bench-lanes-fault: FORCE
	@rm -rf $(BUILD)/lanes_fault
	@mkdir -p $(BUILD)/lanes_fault/rtl
	@cp rtl/*.sv $(BUILD)/lanes_fault/rtl/
	@sed -i -e 's/assign hold_next = accepted;/assign hold_next = 1'"'"'b0;/' \
	    -e 's/pass_beat |-> !run_was_full/1'"'"'b1/' $(BUILD)/lanes_fault/rtl/scheduler.sv
	@if cmp -s rtl/scheduler.sv $(BUILD)/lanes_fault/rtl/scheduler.sv; then echo "FAIL  the fault was not planted"; exit 1; fi
	@if $(MAKE) --no-print-directory bench-sic_top LANES=2 BUILD=$(BUILD)/lanes_fault BENCH_RTL=$(BUILD)/lanes_fault/rtl \
	    BENCH_RUNS="+test=workload" > $(BUILD)/lanes_fault/bench.log 2>&1; then \
	    echo "FAIL  the two-lane bench passed beats at the four-lane rate"; exit 1; fi
	@grep -m 3 "^FAIL\|BENCH FAIL\|Assertion" $(BUILD)/lanes_fault/bench.log
	@echo "PASS  the two-lane bench fails on beats at the four-lane rate"

# A copy of the RTL whose scheduler hears the estimator's done three cycles
# late, and no longer checks its own bound, must fail the alignment case at
# three lanes: an aligned packet's cancel stream then starts 57 cycles after
# its estimate stream, past the plan's 56, which only that case holds.
bench-alignment-fault: FORCE
	@rm -rf $(BUILD)/alignment_fault
	@mkdir -p $(BUILD)/alignment_fault/rtl
	@cp rtl/*.sv $(BUILD)/alignment_fault/rtl/
	@sed -i -e 's/^  logic          estimator_done;$$/&\n  logic [2:0]    done_late;\n  always_ff @(posedge clk) done_late <= {done_late[1:0], estimator_done};/' \
	    -e 's/\.estimator_done      (estimator_done),/.estimator_done      (done_late[2]),/' $(BUILD)/alignment_fault/rtl/sic_top.sv
	@sed -i 's/|-> quiet_q <= QUIET_LIMIT);/|-> 1'"'"'b1);/' $(BUILD)/alignment_fault/rtl/scheduler.sv
	@if [ $$(grep -c "done_late" $(BUILD)/alignment_fault/rtl/sic_top.sv) -ne 3 ] || \
	    cmp -s rtl/scheduler.sv $(BUILD)/alignment_fault/rtl/scheduler.sv; then echo "FAIL  the fault was not planted"; exit 1; fi
	@if $(MAKE) --no-print-directory bench-sic_top LANES=3 BUILD=$(BUILD)/alignment_fault BENCH_RTL=$(BUILD)/alignment_fault/rtl \
	    BENCH_RUNS="+test=alignment" > $(BUILD)/alignment_fault/bench.log 2>&1; then \
	    echo "FAIL  the three-lane bench passed a late cancel stream"; exit 1; fi
	@if ! grep -q "offset mod 4 0): first cancel beat 57 cycles after the last estimate beat, limit 56" \
	    $(BUILD)/alignment_fault/bench/sic_top/test-alignment.log; then \
	    echo "FAIL  the alignment case did not fail the aligned packets"; exit 1; fi
	@grep -m 3 "limit 56" $(BUILD)/alignment_fault/bench/sic_top/test-alignment.log
	@echo "PASS  the alignment case fails on a cancel stream 3 cycles late"

# SRAM ENABLE DUTY
# The workload run of the top testbench with a counter bound into every
# window bank, over the whole run as the sign-off power check takes it, built
# with Verilator as the bench at other lane counts is. The summary fails on a
# missing or unread bank line, a run without BENCH PASS, and an SRAM whose
# gated clock pulses differ from the edges that enable it. DUTY_RTL takes
# another copy of the RTL, for the fault run below.
DUTY_DIR       = $(BUILD)/sram_duty
DUTY_RTL      ?= rtl
DUTY_WORKLOAD := +test=workload +period_ns=0.7407
duty_summary   = python3 scripts/sram_duty.py $(1) --liberty $(SRAM_LIB)

.PHONY: sram-duty sram-duty-fault
sram-duty: FORCE
	@mkdir -p $(DUTY_DIR)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    designs/sic_top.json | sed 's#^rtl/#$(DUTY_RTL)/#' > $(DUTY_DIR)/files.f
	@echo tests/sram_duty.sv >> $(DUTY_DIR)/files.f
	@echo "sram duty at $(LANES) lanes: building"
	@verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module sic_top_tb \
	    -DSIC_LANES=$(LANES) --timescale 1ns/1ps -Mdir $(DUTY_DIR)/obj -j $(NUM_CORES) \
	    $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SRAM_MODEL) -f $(DUTY_DIR)/files.f \
	    $(call run,$(DUTY_DIR)/build.log)
	@status=0; $(DUTY_DIR)/obj/Vsic_top_tb $(DUTY_WORKLOAD) > $(DUTY_DIR)/workload.log 2>&1 < /dev/null || status=$$?; \
	grep -m 5 "BENCH FAIL\|Assertion\|rror" $(DUTY_DIR)/workload.log; \
	$(call duty_summary,$(DUTY_DIR)/workload.log) | tee $(DUTY_DIR)/duty.txt; \
	if [ $${PIPESTATUS[0]} -ne 0 ]; then exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL  sram duty: the workload run exited with $$status"; exit 1; fi

# A copy of the RTL whose SRAM A gates are tied open must fail the workload
# run on the RTL's assertion that a gated clock pulses only on an access. The
# summary must fail a log in which one SRAM's pulses exceed its enabled edges,
# and a log without one bank's line.
DUTY_FAULT = $(BUILD)/sram_duty_fault

sram-duty-fault: FORCE
	@rm -rf $(DUTY_FAULT)
	@mkdir -p $(DUTY_FAULT)/rtl
	@cp rtl/*.sv $(DUTY_FAULT)/rtl/
	@sed -i -e '/u_sram_a_gate (/,/);/ s/\.enable      (port_enable_q),/.enable      (1'"'"'b1),/' \
	    $(DUTY_FAULT)/rtl/window_bank.sv
	@if [ $$(diff rtl/window_bank.sv $(DUTY_FAULT)/rtl/window_bank.sv | grep -c "^>") -ne 1 ]; then \
	    echo "FAIL  the fault was not planted"; exit 1; fi
	@if $(MAKE) --no-print-directory sram-duty BUILD=$(DUTY_FAULT) DUTY_RTL=$(DUTY_FAULT)/rtl \
	    > $(DUTY_FAULT)/duty.log 2>&1; then \
	    echo "FAIL  the workload run passed SRAM A gates tied open"; exit 1; fi
	@if ! grep -q "sram_a_clock_only_on_access" $(DUTY_FAULT)/sram_duty/workload.log; then \
	    echo "FAIL  the assertion did not stop SRAM A gates tied open"; exit 1; fi
	@grep -m 1 "sram_a_clock_only_on_access" $(DUTY_FAULT)/sram_duty/workload.log
	@test -s $(DUTY_DIR)/workload.log || { echo "FAIL  no workload log at $(DUTY_DIR); run make sram-duty first"; exit 1; }
	@sed -E '/^DUTY beam 0 bank 0 /s/pulses_a [0-9]+/pulses_a 34498/' $(DUTY_DIR)/workload.log > $(DUTY_FAULT)/open.log
	@if $(call duty_summary,$(DUTY_FAULT)/open.log) > $(DUTY_FAULT)/open_summary.log 2>&1; then \
	    echo "FAIL  the duty summary passed an SRAM pulsing on every edge"; exit 1; fi
	@grep "^FAIL  beam 0 bank 0: SRAM A took 34498 gated pulses" $(DUTY_FAULT)/open_summary.log
	@grep -v "^DUTY beam 3 bank 1 " $(DUTY_DIR)/workload.log > $(DUTY_FAULT)/missing.log
	@if $(call duty_summary,$(DUTY_FAULT)/missing.log) > $(DUTY_FAULT)/missing_summary.log 2>&1; then \
	    echo "FAIL  the duty summary passed a log without beam 3 bank 1"; exit 1; fi
	@grep "^FAIL  sram duty: no line for beam 3 bank 1" $(DUTY_FAULT)/missing_summary.log
	@echo "PASS  the assertion fails SRAM A gates tied open, the summary an SRAM pulsing on every edge and a missing bank line"

mutants-%:
	signoff run signoff/$*.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$*.mutants

# SIGN-OFF
# Every level to GDS, then the command on each level whole, the partition
# first because the top's levels check reads its result, then the own
# scripts. Every step runs, and the target fails at the end if any failed.
SIGNOFF_OWN := checks routed-checks equivalence scan-shift scan-shift-fault reset-x reset-x-fault \
               sram-paths sram-paths-fault sram-duty sram-duty-fault \
               flat flat-fault clock-report clock-report-fault ir-share ir-share-fault handoff-fault \
               risks risks-fault mutant-proof-fault bench-lanes-fault bench-alignment-fault \
               bench-faults bench-cases bench-cases-fault spares spares-fault \
               disable-paths disable-paths-final disable-paths-fault power-back-to-back power-back-to-back-fault \
               ir-traffic ir-traffic-fault
# SIGNOFF_FLAGS=--release runs the command with the release bars.
SIGNOFF_FLAGS ?=

# The hand-off comes first, because each level's rebuilt check compares the
# committed views with it.
signoff: route routed-views
	@failed=""; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	for level in sic_beam sic_top; do \
	    signoff run signoff/$$level.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || failed="$$failed signoff-$$level"; \
	done; \
	for target in $(SIGNOFF_OWN); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and own script passed"

# SLACK
# Negative placed slack fails unless signoff/pending lists it; the fault run
# gives the top's log a negative slack, holds it to an empty list and must
# fail.
slack-%: $(BUILD)/%/detail.odb
	@python3 scripts/check_slack.py $(BUILD)/$*/logs/detail.log $* signoff/pending

# After the ECO stage: setup, hold, router violations and unrouted nets. The
# fault run gives the top's log a negative slack and must fail.
routed-slack-%: $(BUILD)/%/final.odb
	@python3 scripts/check_slack.py $(BUILD)/$*/logs/eco.log $* signoff/pending eco

routed-slack-fault: $(BUILD)/sic_top/final.odb
	@mkdir -p $(BUILD)/sic_top/fault
	@sed -E 's/^eco: wns [-0-9.]+ ps/eco: wns -12.0 ps/' $(BUILD)/sic_top/logs/eco.log > $(BUILD)/sic_top/fault/eco.log
	@if python3 scripts/check_slack.py $(BUILD)/sic_top/fault/eco.log sic_top signoff/pending eco; then \
	    echo "FAIL  routed check passed an unlisted negative slack"; exit 1; \
	else echo "PASS  routed check fails on an unlisted negative slack"; fi

slack-fault: $(BUILD)/sic_top/detail.odb
	@mkdir -p $(BUILD)/sic_top/fault
	@: > $(BUILD)/sic_top/fault/empty_pending
	@sed -E 's/^detail: wns [-0-9.]+ ps/detail: wns -12.0 ps/' $(BUILD)/sic_top/logs/detail.log > $(BUILD)/sic_top/fault/detail.log
	@if python3 scripts/check_slack.py $(BUILD)/sic_top/fault/detail.log sic_top $(BUILD)/sic_top/fault/empty_pending; then \
	    echo "FAIL  slack check passed an unlisted negative slack"; exit 1; \
	else echo "PASS  slack check fails on an unlisted negative slack"; fi

# EQUIVALENCE
# The last netlist of the flow, scan and all, against the RTL in functional mode.
equivalence-%: $(BUILD)/%/final.odb
	@echo "equivalence $*"
	@$(EQUIVALENCE) $* $(BUILD)/$*/final.v $(BUILD)/$*/stages $(BUILD)/$*/equivalence \
	    "$(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS_$*)" "$(BLACKBOXES_$*)" "$(ASYNC_RESETS_$*)" $(RTL_FILES)

# MUTANT PROOFS
# Survivors that no port can show are proved equal to the design under the
# rules of Interface that hide them: resets of at least 3 edges, the pass
# command 2 cycles ahead of its first beat and held through the pass, and sums
# that stay still while the estimator runs. The fault run proves a mutant that
# the bench catches, which must fail.
PROOF_DIR       := $(BUILD)/proofs
PROOF_LIBS      := $(SLOW_CELL_LIBS) $(SRAM_LIB)
PROOFS_BEAM     := pass_control_251_read_offset pass_control_396_lane_valid_reset pass_control_534_saturated_reset
PROOFS_TOP      := joint_estimator_91_sum_valid
PROOF_TOP_beam  := beam_proof_harness
PROOF_TOP_top   := estimator_proof_harness

.PHONY: mutant-proofs mutant-proof-fault
mutant-proofs: $(addprefix mutant-proof-,$(PROOFS_BEAM) $(PROOFS_TOP))

$(addprefix mutant-proof-,$(PROOFS_BEAM)): mutant-proof-%:
	@echo "mutant proof $*"
	@$(MUTANT_EQUIVALENCE) $(PROOF_TOP_beam) tests/mutants/$*.patch $(PROOF_DIR)/$* "$(PROOF_LIBS)" rst_n 24 \
	    $(RTL_FILES) tests/mutants/$(PROOF_TOP_beam).sv

$(addprefix mutant-proof-,$(PROOFS_TOP)): mutant-proof-%:
	@echo "mutant proof $*"
	@$(MUTANT_EQUIVALENCE) $(PROOF_TOP_top) tests/mutants/$*.patch $(PROOF_DIR)/$* "$(PROOF_LIBS)" rst_n 4 \
	    $(RTL_FILES) tests/mutants/$(PROOF_TOP_top).sv

mutant-proof-fault:
	@$(MUTANT_EQUIVALENCE) $(PROOF_TOP_beam) tests/mutants/pass_control_100_cancel_command.patch \
	    $(PROOF_DIR)/pass_control_100_cancel_command "$(PROOF_LIBS)" rst_n 24 \
	    $(RTL_FILES) tests/mutants/$(PROOF_TOP_beam).sv; status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "FAIL  mutant proof gave exit $$status, not a difference, on a mutant that the bench catches"; exit 1; \
	else echo "PASS  mutant proof finds the difference of a mutant that the bench catches"; fi

# SIMULATION
# The scan shift runs on the placed netlists with the kit's cell models, the
# top with all six partitions. The reset run is the RTL from an unknown state.
SIM_DIR     ?= $(BUILD)/sim
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODEL  := sim/fakeram_256x64.sv

.PHONY: scan-shift scan-shift-sic_beam scan-shift-sic_top scan-shift-fault reset-x reset-x-fault
scan-shift: scan-shift-sic_beam scan-shift-sic_top

SCAN_CHAINS_sic_beam   := 8
SCAN_CHAINS_sic_top    := 52
SCAN_NETLISTS_sic_beam := $(BUILD)/sic_beam/final.v
SCAN_NETLISTS_sic_top  := $(BUILD)/sic_beam/final.v $(BUILD)/sic_top/final.v
SCAN_REPORTS_sic_beam  := $(BUILD)/sic_beam/reports/scan_chains.txt
SCAN_REPORTS_sic_top   := $(BUILD)/sic_top/reports/scan_chains.txt $(BUILD)/sic_beam/reports/scan_chains.txt

$(SIM_DIR)/cells/files.f: scripts/cell_models.sh
	@bash scripts/cell_models.sh $(CELL_MODELS) $(@D)

# $(call scan_shift,LEVEL,NETLISTS,RUN) shifts every chain of LEVEL and leaves
# the simulator's status in $$status and its log in $(SIM_DIR)/RUN.log.
define scan_shift
	rm -f $(SIM_DIR)/$(3).log; \
	python3 scripts/scan_expect.py $(SIM_DIR)/$(3)_chains.txt $(SCAN_REPORTS_$(1)) && \
	cat $(SIM_DIR)/cells/files.f > $(SIM_DIR)/$(3).f && \
	printf '%s\n' $(SRAM_MODEL) $(2) tests/scan_shift_tb.sv >> $(SIM_DIR)/$(3).f && \
	$(call simulate_gates,scan_shift_tb,$(SIM_DIR)/$(3).f,SCAN_DESIGN=$(or $(SCAN_TOP_$(1)),$(1)) SCAN_CHAINS=$(SCAN_CHAINS_$(1)),+chains=$(SIM_DIR)/$(3)_chains.txt) \
	    > $(SIM_DIR)/$(3).log 2>&1; status=$$?; touch $(SIM_DIR)/$(3).log; \
	grep -E "^(PASS|FAIL|FATAL|ERROR|Error)" $(SIM_DIR)/$(3).log | head -20
endef

scan-shift-sic_beam: $(BUILD)/sic_beam/final.odb $(SIM_DIR)/cells/files.f
	@$(call scan_shift,sic_beam,$(SCAN_NETLISTS_sic_beam),scan_sic_beam); exit $$status

scan-shift-sic_top: $(BUILD)/sic_beam/final.odb $(BUILD)/sic_top/final.odb $(SIM_DIR)/cells/files.f
	@$(call scan_shift,sic_top,$(SCAN_NETLISTS_sic_top),scan_sic_top); exit $$status

# Each broken copy must fail on exactly the chain that was broken: two scan
# inputs swapped in partition chain 3, an open scan input in partition chain
# 5, and a swap in the top's own chain 2.
scan-shift-fault: $(BUILD)/sic_beam/final.odb $(BUILD)/sic_top/final.odb $(SIM_DIR)/cells/files.f
	@python3 scripts/scan_fault.py $(BUILD)/sic_beam/final.v $(SCAN_REPORTS_sic_beam) 3 swap $(SIM_DIR)/fault_swap.v
	@$(call scan_shift,sic_beam,$(SIM_DIR)/fault_swap.v,scan_fault_swap); \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL  chain 3:" $(SIM_DIR)/scan_fault_swap.log; then \
	    echo "FAIL  scan shift missed two swapped scan inputs"; exit 1; fi
	@python3 scripts/scan_fault.py $(BUILD)/sic_beam/final.v $(SCAN_REPORTS_sic_beam) 5 open $(SIM_DIR)/fault_open.v
	@$(call scan_shift,sic_beam,$(SIM_DIR)/fault_open.v,scan_fault_open); \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL  chain 5:" $(SIM_DIR)/scan_fault_open.log; then \
	    echo "FAIL  scan shift missed an open scan input"; exit 1; fi
	@python3 scripts/scan_fault.py $(BUILD)/sic_top/final.v $(BUILD)/sic_top/reports/scan_chains.txt 2 swap $(SIM_DIR)/fault_top.v
	@$(call scan_shift,sic_top,$(BUILD)/sic_beam/final.v $(SIM_DIR)/fault_top.v,scan_fault_top); \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL  chain 2:" $(SIM_DIR)/scan_fault_top.log; then \
	    echo "FAIL  scan shift missed two swapped scan inputs in the top"; exit 1; fi
	@echo "PASS  scan shift fails on each broken chain"

# $(call reset_x,RTL_FILES,RUN)
define reset_x
	rm -f $(SIM_DIR)/$(2).log; \
	ls $(1) $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v > $(SIM_DIR)/$(2).f && \
	printf '%s\n' $(SRAM_MODEL) tests/reset_x_tb.sv >> $(SIM_DIR)/$(2).f && \
	$(call simulate,reset_x_tb,$(SIM_DIR)/$(2).f,,) > $(SIM_DIR)/$(2).log 2>&1; status=$$?; touch $(SIM_DIR)/$(2).log; \
	grep -E "^(PASS|FAIL|FATAL|ERROR|Error|note)" $(SIM_DIR)/$(2).log | head -20
endef

reset-x:
	@mkdir -p $(SIM_DIR)
	@$(call reset_x,$(RTL_FILES),reset_x); exit $$status

# A copy of the RTL in which the AXI slave's write response valid keeps its
# value through reset must fail.
reset-x-fault:
	@rm -rf $(SIM_DIR)/reset_fault
	@mkdir -p $(SIM_DIR)/reset_fault
	@cp $(RTL_FILES) $(SIM_DIR)/reset_fault/
	@sed -i "s/bvalid_q <= 1'b0;/bvalid_q <= bvalid_q;/" $(SIM_DIR)/reset_fault/axi_lite_slave.sv
	@if cmp -s rtl/axi_lite_slave.sv $(SIM_DIR)/reset_fault/axi_lite_slave.sv; then \
	    echo "FAIL  reset-x-fault: the fault was not applied"; exit 1; fi
	@$(call reset_x,$(addprefix $(SIM_DIR)/reset_fault/,$(notdir $(RTL_FILES))),reset_x_fault); \
	if [ $$status -eq 0 ] || ! grep -q "unknown: axi_bvalid" $(SIM_DIR)/reset_x_fault.log; then \
	    echo "FAIL  reset check missed a register without reset"; exit 1; fi
	@echo "PASS  reset check fails on a register without reset"

# FLAT TIMING
# Both levels linked as one design from their netlists, one mode and corner a
# session, with the partition's parasitics read once for each instance and
# the top's constraints of the mode. The budget table holds the partition's
# port budgets against the worst flat slack through each port group. It
# proposes new budgets from the time that the top uses at each port group in
# its worst instance, which the partition alone must still meet.
# FLAT_AFTER_SDC and FLAT_AFTER_DIRS add the columns after a rebudget. The
# summary fails on negative slack and the budget use on a group over its
# budget in any instance at the slow corner, unless signoff/pending lists
# them. The views comparison times the top with the partitions by their
# routed views, as the top's sign-off does, against flat timing.
LAST_STAGE      ?= final
FLAT_DIR        := $(BUILD)/flat
FLAT_ALONE_DIR  := $(BUILD)/flat_partition
FLAT_STAGE      ?= $(LAST_STAGE)
FLAT_AFTER_SDC  ?=
FLAT_AFTER_DIRS ?=
FLAT_MARGIN     := 25  # setup uncertainty
# FLAT_TOP takes the top from another folder, such as an ECO's.
FLAT_TOP       ?= $(BUILD)/sic_top
FLAT_INPUTS     = $(BUILD)/sic_beam/$(FLAT_STAGE).odb $(FLAT_TOP)/$(FLAT_STAGE).odb
FLAT_SPEF       = $(BUILD)/sic_beam/reports/$(FLAT_STAGE).spef
FLAT_LIBS_slow := $(SLOW_CELL_LIBS) $(SRAM_LIB)
FLAT_LIBS_fast := $(FAST_CELL_LIBS) $(SRAM_LIB)
FLAT_PORTS     := rep_* cmd_* corr_* win_* stat_* beam_in_* res_out_* rst_n scan_in* scan_out*
FLAT_SDC_func          := $(SDC_sic_top)
FLAT_SDC_shift         := constraints/sic_top_shift.sdc
FLAT_PARTITION_SDC_func  := $(SDC_sic_beam)
FLAT_PARTITION_SDC_shift := constraints/sic_beam_shift.sdc
FLAT_RUNS      := slow fast shift_slow shift_fast

# $(call flat_env,CORNER,PARTITION_SPEF,OUTPUT_DIR[,MODE])
flat_mode = $(if $(1),$(1),func)
flat_env = DESIGN_NAME=sic_top PARTITION_NAME=sic_beam CLOCK_NAME=clk PORT_GROUPS="$(FLAT_PORTS)" \
           MODE=$(call flat_mode,$(4)) CORNER=$(1) LIB_FILES="$(FLAT_LIBS_$(1))" \
           SDC_FILE=$(FLAT_SDC_$(call flat_mode,$(4))) TOP_NETLIST=$(FLAT_TOP)/$(FLAT_STAGE).v \
           TOP_SPEF=$(FLAT_TOP)/reports/$(FLAT_STAGE).spef \
           PARTITION_NETLIST=$(BUILD)/sic_beam/$(FLAT_STAGE).v PARTITION_SPEF=$(2) OUTPUT_DIR=$(3)

# $(call flat_summary,PENDING,OUTPUT) and $(call flat_use,MODE,RUN,PENDING,OUTPUT)
flat_summary = python3 scripts/flat_summary.py $(1) $(addprefix $(FLAT_DIR)/,$(FLAT_RUNS)) -o $(2)
flat_use     = python3 scripts/budget_use.py $(FLAT_PARTITION_SDC_$(1)) $(FLAT_DIR)/$(2) $(3) -o $(4)
flat_checks  = status=0; \
               $(call flat_summary,signoff/pending,$(FLAT_DIR)/summary) || status=1; \
               $(call flat_use,func,slow,signoff/pending,$(FLAT_DIR)/budget_use_func) || status=1; \
               $(call flat_use,shift,shift_slow,signoff/pending,$(FLAT_DIR)/budget_use_shift) || status=1; \
               exit $$status

.PHONY: flat flat-slow flat-fast flat-shift-slow flat-shift-fast flat-alone flat-table flat-views flat-views-slow \
        flat-views-fast flat-checks flat-fault
flat: flat-slow flat-fast flat-shift-slow flat-shift-fast flat-alone flat-table flat-views
	@$(flat_checks)

flat-checks: flat-slow flat-fast flat-shift-slow flat-shift-fast
	@$(flat_checks)

flat-shift-slow flat-shift-fast: flat-shift-%: | $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)/shift_$*
	@$(call flat_env,$*,$(FLAT_SPEF),$(FLAT_DIR)/shift_$*,shift) \
	$(LAYOUT) scripts/flat_timing.tcl $(call run,$(FLAT_DIR)/shift_$*/flat.log)
	@grep "^flat:" $(FLAT_DIR)/shift_$*/flat.log

flat-slow flat-fast: flat-%: | $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)/$*
	@$(call flat_env,$*,$(FLAT_SPEF),$(FLAT_DIR)/$*) \
	$(LAYOUT) scripts/flat_timing.tcl $(call run,$(FLAT_DIR)/$*/flat.log)
	@grep "^flat:" $(FLAT_DIR)/$*/flat.log

# The partition alone, from its own layout and SDC at the slow corner.
# $(call alone_env,SDC_FILE,OUTPUT_DIR)
alone_env = DESIGN_NAME=sic_beam PORT_GROUPS="$(FLAT_PORTS)" CORNER=slow LIB_FILES="$(FLAT_LIBS_slow)" \
            SDC_FILE=$(1) PARTITION_NETLIST=$(BUILD)/sic_beam/$(FLAT_STAGE).v PARTITION_SPEF=$(FLAT_SPEF) OUTPUT_DIR=$(2)

flat-alone: | $(BUILD)/sic_beam/$(FLAT_STAGE).odb
	@mkdir -p $(FLAT_ALONE_DIR)
	@$(call alone_env,$(SDC_sic_beam),$(FLAT_ALONE_DIR)) \
	$(LAYOUT) scripts/partition_ports.tcl $(call run,$(FLAT_ALONE_DIR)/alone.log)
	@grep "^partition ports:" $(FLAT_ALONE_DIR)/alone.log

flat-table: flat-slow flat-fast flat-alone
	@python3 scripts/budget_table.py $(SDC_sic_beam) $(FLAT_DIR)/slow $(FLAT_DIR)/fast \
	    --alone $(FLAT_ALONE_DIR) --budget-corner slow --margin $(FLAT_MARGIN) \
	    $(if $(FLAT_AFTER_SDC),--after-sdc $(FLAT_AFTER_SDC)) $(if $(FLAT_AFTER_DIRS),--after-flat $(FLAT_AFTER_DIRS)) \
	    -o $(FLAT_DIR)/budget_table.rst
	@cat $(FLAT_DIR)/budget_table.rst

# The top alone in functional mode, with each partition as a cell of its
# routed view of the corner.
flat-views-slow flat-views-fast: flat-views-%: | $(FLAT_TOP)/$(FLAT_STAGE).odb $(ROUTED_VIEWS)/sic_beam_%.lib
	@mkdir -p $(FLAT_DIR)/views_$*
	@DESIGN_NAME=sic_top PARTITION_NAME=sic_beam PORT_GROUPS="$(FLAT_PORTS)" MODE=func CORNER=$* \
	LIB_FILES="$(FLAT_LIBS_$*) $(ROUTED_VIEWS)/sic_beam_$*.lib" SDC_FILE=$(SDC_sic_top) \
	TOP_NETLIST=$(FLAT_TOP)/$(FLAT_STAGE).v TOP_SPEF=$(FLAT_TOP)/reports/$(FLAT_STAGE).spef \
	OUTPUT_DIR=$(FLAT_DIR)/views_$* $(LAYOUT) scripts/view_timing.tcl $(call run,$(FLAT_DIR)/views_$*/views.log)
	@grep "^views:" $(FLAT_DIR)/views_$*/views.log

flat-views: flat-views-slow flat-views-fast flat-slow flat-fast
	@python3 scripts/views_against_flat.py --views $(FLAT_DIR)/views_slow $(FLAT_DIR)/views_fast \
	    --flat $(FLAT_DIR)/slow $(FLAT_DIR)/fast -o $(FLAT_DIR)/views_against_flat

# $(call flat_fault,RUN,ENVIRONMENT,MESSAGE) runs a session that must stop
# with MESSAGE.
define flat_fault
	@if $(2) $(LAYOUT) scripts/flat_timing.tcl > $(FLAT_DIR)/fault/$(1).log 2>&1; then \
	    echo "FAIL  flat timing passed the $(1) case"; exit 1; fi
	@grep -o "flat: $(3).*" $(FLAT_DIR)/fault/$(1).log
endef

# The session must stop without the partition's parasitics, with them cut to
# their first 20,000 nets (which leaves nets of every instance bare), with
# rst_n left out of the port groups, and under an SDC without clocks. The
# partition alone must stop under that SDC too, and the table must stop when
# the partition alone lacks a port group. The budget use must fail on a copy
# of the slow results in which rep_* uses 9,999 ps in u_beam_0, on an open
# items file with a line it cannot read, and on a row for a group within its
# budget. The summary must fail on a copy with -3 ps of setup in u_beam_2.
flat-fault: flat-slow flat-alone | $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)/fault
	$(call flat_fault,missing,$(call flat_env,slow,$(FLAT_DIR)/fault/missing.spef,$(FLAT_DIR)/fault),missing PARTITION_SPEF)
	@awk '/^\*D_NET/ && ++nets > 20000 { exit } { print }' $(FLAT_SPEF) > $(FLAT_DIR)/fault/partial.spef
	$(call flat_fault,partial,$(call flat_env,slow,$(FLAT_DIR)/fault/partial.spef,$(FLAT_DIR)/fault),[0-9]* loaded nets have no parasitics)
	$(call flat_fault,ungrouped,$(call flat_env,slow,$(FLAT_SPEF),$(FLAT_DIR)/fault) \
	    PORT_GROUPS="$(filter-out rst_n,$(FLAT_PORTS))",.*rst_n is timed but in no port group)
	@: > $(FLAT_DIR)/fault/empty.sdc
	$(call flat_fault,unclocked,$(call flat_env,slow,$(FLAT_SPEF),$(FLAT_DIR)/fault) \
	    SDC_FILE=$(FLAT_DIR)/fault/empty.sdc,no setup path)
	@if $(call alone_env,$(FLAT_DIR)/fault/empty.sdc,$(FLAT_DIR)/fault) $(LAYOUT) scripts/partition_ports.tcl \
	    > $(FLAT_DIR)/fault/alone.log 2>&1; then echo "FAIL  the partition alone passed without clocks"; exit 1; fi
	@grep -o "partition ports: no setup path.*" $(FLAT_DIR)/fault/alone.log
	@mkdir -p $(FLAT_DIR)/fault/alone
	@grep -v ",rst_n," $(FLAT_ALONE_DIR)/ports.csv > $(FLAT_DIR)/fault/alone/ports.csv
	@if python3 scripts/budget_table.py $(SDC_sic_beam) $(FLAT_DIR)/slow --alone $(FLAT_DIR)/fault/alone \
	    > $(FLAT_DIR)/fault/table.log 2>&1; then echo "FAIL  the budget table passed without rst_n alone"; exit 1; fi
	@grep -o "budget table: .*rst_n.*" $(FLAT_DIR)/fault/table.log
	@mkdir -p $(FLAT_DIR)/fault/over $(FLAT_DIR)/fault/within $(FLAT_DIR)/fault/negative
	@cp $(FLAT_DIR)/slow/ports.csv $(FLAT_DIR)/fault/over/
	@cp $(FLAT_DIR)/slow/ports.csv $(FLAT_DIR)/fault/within/
	@awk -F, -v OFS=, 'NR > 1 && $$3 == "u_beam_0" && $$4 == "rep_*" { $$NF = 9999 } { print }' \
	    $(FLAT_DIR)/slow/port_groups.csv > $(FLAT_DIR)/fault/over/port_groups.csv
	@awk -F, -v OFS=, 'NR > 1 { $$NF = 0 } { print }' $(FLAT_DIR)/slow/port_groups.csv > $(FLAT_DIR)/fault/within/port_groups.csv
	@: > $(FLAT_DIR)/fault/empty_pending
	@printf 'budget_use_func_rep_inputs: over by 10 ps\n' > $(FLAT_DIR)/fault/unreadable_pending
	@printf 'budget_use_func_rep_inputs  over by 10 ps\n' > $(FLAT_DIR)/fault/stale_pending
	@if $(call flat_use,func,fault/over,$(FLAT_DIR)/fault/empty_pending,$(FLAT_DIR)/fault/over/use) \
	    > $(FLAT_DIR)/fault/over.log 2>&1; then echo "FAIL  the budget use passed a group over its budget"; exit 1; fi
	@grep "^FAIL  budget_use_func_rep_inputs: 9999.0 ps of 350 ps (u_beam_0)" $(FLAT_DIR)/fault/over.log
	@if $(call flat_use,func,slow,$(FLAT_DIR)/fault/unreadable_pending,$(FLAT_DIR)/fault/unreadable) \
	    > $(FLAT_DIR)/fault/unreadable.log 2>&1; then echo "FAIL  the budget use passed an unreadable open item"; exit 1; fi
	@grep -o "budget use: .*cannot read the key of.*" $(FLAT_DIR)/fault/unreadable.log
	@if $(call flat_use,func,fault/within,$(FLAT_DIR)/fault/stale_pending,$(FLAT_DIR)/fault/within/use) \
	    > $(FLAT_DIR)/fault/within.log 2>&1; then echo "FAIL  the budget use passed a row for a group within budget"; exit 1; fi
	@grep "^FAIL  budget_use_func_rep_inputs: listed" $(FLAT_DIR)/fault/within.log
	@awk -F, -v OFS=, '$$3 == "instance" && $$4 == "u_beam_2" { $$7 = -3.0 } { print }' \
	    $(FLAT_DIR)/slow/summary.csv > $(FLAT_DIR)/fault/negative/summary.csv
	@if python3 scripts/flat_summary.py $(FLAT_DIR)/fault/empty_pending $(FLAT_DIR)/fault/negative -o $(FLAT_DIR)/fault/negative/summary \
	    > $(FLAT_DIR)/fault/negative.log 2>&1; then echo "FAIL  the flat summary passed a negative slack"; exit 1; fi
	@grep "^FAIL  flat_setup_func_slow: -3.0 ps (u_beam_2" $(FLAT_DIR)/fault/negative.log
	@echo "PASS  flat timing fails on missing or partial parasitics, an ungrouped port and no paths, the partition alone on no paths, the table on a missing group, the budget use on a group over budget, an unreadable open item and a stale one, the summary on negative slack"

# OWN TARGET SCRIPTS
# Clock insertion delay and the skew of the port registers at each level and
# corner, and each level's static IR drop against its share of the budget.
# They read each level's last routed database.
OWN_DIR              := $(BUILD)/own
OWN_CORNERS          := slow fast
# Partition registers against the top's mean, as a share of the period
PARTITION_OFFSET_PCT := 5
IR_BUDGET_PCT        := 3
IR_SHARE_sic_beam    := 1
IR_SHARE_sic_top     := 2
# The drop is taken at the corner and supply of the sign-off power check, and
# each level's total power from that level's sign-off report.
IR_CORNER            := typical
IR_SUPPLY_VOLTS      := 0.70
SIGNOFF_REPORT_sic_beam := $(BUILD)/signoff/sic_beam/report.json
SIGNOFF_REPORT_sic_top  := $(BUILD)/signoff/sic_top/report.json
TYPICAL_MACRO_LIBS_sic_beam := $(SRAM_LIB)
TYPICAL_MACRO_LIBS_sic_top  := $(ROUTED_VIEWS)/sic_beam_typical.lib

# $(call own_env,LEVEL,CORNER)
own_env = $(call stage_env,$(1)) CORNERS=$(2) INPUT_DB=$(BUILD)/$(1)/$(LAST_STAGE).odb \
          SPEF_FILE=$(BUILD)/$(1)/reports/$(LAST_STAGE).spef REPORT_DIR=$(OWN_DIR)/$(1)
run_level  = $(word 1,$(subst -, ,$(1)))
run_corner = $(word 2,$(subst -, ,$(1)))

CLOCK_RUNS := $(foreach level,sic_beam sic_top,$(foreach corner,$(OWN_CORNERS),clock-report-$(level)-$(corner)))
.PHONY: clock-report clock-report-fault ir-share ir-share-fault $(CLOCK_RUNS)
clock-report: $(CLOCK_RUNS)

# The top takes the partitions at the routed partition's views and latency.
TOP_OWN_RUNS := $(filter clock-report-sic_top-%,$(CLOCK_RUNS)) clock-report-fault
$(TOP_OWN_RUNS): private SLOW_MACRO_LIBS_sic_top := $(ROUTED_VIEWS)/sic_beam_slow.lib
$(TOP_OWN_RUNS): private FAST_MACRO_LIBS_sic_top := $(ROUTED_VIEWS)/sic_beam_fast.lib
$(TOP_OWN_RUNS): | $(ROUTED_VIEWS)/sic_beam_slow.lib $(ROUTED_VIEWS)/sic_beam_fast.lib
$(foreach corner,$(OWN_CORNERS),clock-report-sic_top-$(corner)): clock-report-sic_top-%: | $(ROUTED_VIEWS)/sic_beam_%.latency

$(filter clock-report-sic_beam-%,$(CLOCK_RUNS)): | $(BUILD)/sic_beam/$(LAST_STAGE).odb
$(filter clock-report-sic_top-%,$(CLOCK_RUNS)): | $(BUILD)/sic_top/$(LAST_STAGE).odb
$(CLOCK_RUNS): clock-report-%:
	@mkdir -p $(OWN_DIR)
	@$(call own_env,$(call run_level,$*),$(call run_corner,$*)) CLOCK_REPORT=$(OWN_DIR)/clock_$*.rpt \
	PARTITION_OFFSET_PCT=$(PARTITION_OFFSET_PCT) PARTITION_LATENCY=$(ROUTED_VIEWS)/sic_beam_$(call run_corner,$*).latency \
	$(LAYOUT) scripts/clock_report.tcl $(call run,$(OWN_DIR)/clock_$*.log)
	@grep "^clock:" $(OWN_DIR)/clock_$*.log

# The top must fail with the partition's slow latency 100 ps too long.
clock-report-fault: | $(BUILD)/sic_top/$(LAST_STAGE).odb $(ROUTED_VIEWS)/sic_beam_slow.latency
	@mkdir -p $(OWN_DIR)/fault
	@awk '{ printf "%.1f\n", $$1 + 100 }' $(ROUTED_VIEWS)/sic_beam_slow.latency > $(OWN_DIR)/fault/sic_beam_slow.latency
	@if $(call own_env,sic_top,slow) CLOCK_REPORT=$(OWN_DIR)/fault/clock.rpt PARTITION_OFFSET_PCT=$(PARTITION_OFFSET_PCT) \
	    PARTITION_LATENCY=$(OWN_DIR)/fault/sic_beam_slow.latency \
	    $(LAYOUT) scripts/clock_report.tcl > $(OWN_DIR)/fault/clock.log 2>&1; then \
	    echo "FAIL  clock report passed a partition latency 100 ps too long"; exit 1; fi
	@grep "^clock: FAIL" $(OWN_DIR)/fault/clock.log
	@echo "PASS  clock report fails on a partition latency 100 ps too long"

# PARTITION READINGS
# The worst setup endpoints at SS and every hold buffer's chain at FF, on the
# sign-off's parasitics, as tables for the run records. The layout is read as
# it stands, never rebuilt. The tables of two layouts are set side by side
# by scripts/setup_compare.py and scripts/hold_groups.py.
READING_DB       ?= $(BUILD)/sic_beam/$(LAST_STAGE).odb
READING_SPEF_DIR ?= $(BUILD)/signoff/sic_beam/parasitics
READING_DIR      ?= $(OWN_DIR)/readings
SETUP_ENDPOINTS  ?= 3000
reading_inputs    = for file in $(1); do test -s $$file || { echo "reading: missing $$file"; exit 1; }; done
.PHONY: setup-paths hold-buffers
setup-paths:
	@$(call reading_inputs,$(READING_DB) $(READING_SPEF_DIR)/SS.spef)
	@mkdir -p $(READING_DIR)
	@$(call stage_env,sic_beam) CORNERS=slow INPUT_DB=$(READING_DB) SPEF_FILE=$(READING_SPEF_DIR)/SS.spef \
	SETUP_ENDPOINTS=$(SETUP_ENDPOINTS) SETUP_REPORT=$(READING_DIR)/setup_paths.csv \
	$(LAYOUT) scripts/setup_paths.tcl $(call run,$(READING_DIR)/setup_paths.log)
	@grep "^setup paths:" $(READING_DIR)/setup_paths.log

hold-buffers:
	@$(call reading_inputs,$(READING_DB) $(READING_SPEF_DIR)/FF.spef)
	@mkdir -p $(READING_DIR)
	@$(call stage_env,sic_beam) CORNERS=fast INPUT_DB=$(READING_DB) SPEF_FILE=$(READING_SPEF_DIR)/FF.spef \
	HOLD_REPORT=$(READING_DIR)/hold_buffers.csv \
	$(LAYOUT) scripts/hold_buffers.tcl $(call run,$(READING_DIR)/hold_buffers.log)
	@grep "^hold buffers:" $(READING_DIR)/hold_buffers.log
	@python3 scripts/hold_groups.py layout=$(READING_DIR)/hold_buffers.csv

# The SRAMs of the partition at a stage: each gated clock's arrival against the
# registers, the read paths out of the SRAM and the hold at its inputs, and
# the gate cells. Fails on a negative read slack or hold under the floor.
SRAM_STAGE      ?= $(LAST_STAGE)
SRAM_HOLD_FLOOR := 0
SRAM_SPEF        = $(if $(filter final,$(SRAM_STAGE)),$(BUILD)/sic_beam/reports/final.spef)
.PHONY: sram-paths sram-paths-fault
sram-paths: | $(BUILD)/sic_beam/$(SRAM_STAGE).odb
	@mkdir -p $(OWN_DIR)
	@$(call stage_env,sic_beam) INPUT_DB=$(BUILD)/sic_beam/$(SRAM_STAGE).odb SPEF_FILE=$(SRAM_SPEF) \
	SRAM_REPORT=$(OWN_DIR)/sram_$(SRAM_STAGE).rpt SRAM_HOLD_FLOOR=$(SRAM_HOLD_FLOOR) \
	$(LAYOUT) scripts/sram_paths.tcl $(call run,$(OWN_DIR)/sram_$(SRAM_STAGE).log)
	@grep "^sram:" $(OWN_DIR)/sram_$(SRAM_STAGE).log

# The report must fail when the SRAM inputs are asked for 1 ns of hold, and
# when the gates are expected on another buffer than the tree stage gives them.
sram-paths-fault: | $(BUILD)/sic_beam/$(LAST_STAGE).odb
	@mkdir -p $(OWN_DIR)/fault
	@if $(call stage_env,sic_beam) INPUT_DB=$(BUILD)/sic_beam/$(LAST_STAGE).odb SPEF_FILE=$(BUILD)/sic_beam/reports/$(LAST_STAGE).spef \
	    SRAM_REPORT=$(OWN_DIR)/fault/sram.rpt SRAM_HOLD_FLOOR=1000 \
	    $(LAYOUT) scripts/sram_paths.tcl > $(OWN_DIR)/fault/sram.log 2>&1; then \
	    echo "FAIL  the SRAM report passed a hold floor of 1 ns"; exit 1; fi
	@grep "^sram: FAIL" $(OWN_DIR)/fault/sram.log
	@if $(call stage_env,sic_beam) INPUT_DB=$(BUILD)/sic_beam/$(LAST_STAGE).odb SPEF_FILE=$(BUILD)/sic_beam/reports/$(LAST_STAGE).spef \
	    SRAM_REPORT=$(OWN_DIR)/fault/sram_feed.rpt SRAM_HOLD_FLOOR=$(SRAM_HOLD_FLOOR) SRAM_GATE_BUFFER=BUFx2_ASAP7_75t_L \
	    $(LAYOUT) scripts/sram_paths.tcl > $(OWN_DIR)/fault/sram_feed.log 2>&1; then \
	    echo "FAIL  the SRAM report passed gates fed by another buffer than expected"; exit 1; fi
	@grep -m 1 "^sram: FAIL .* gate is fed by BUFx4_ASAP7_75t_L" $(OWN_DIR)/fault/sram_feed.log
	@echo "PASS  the SRAM report fails on a hold floor of 1 ns and on a gate not fed as expected"

# BEAM_DISABLE paths of the top at a stage: the disable bits into the pass
# commands, the start hold and the read-back, setup at SS and hold at FF. The
# placed stage runs on ideal clocks and placement estimates, the final one on
# its parasitics. Fails on a slack under the floor or a group with no path.
DISABLE_STAGE      ?= detail
DISABLE_SLACK_FLOOR ?= 0
DISABLE_SPEF        = $(if $(filter final,$(DISABLE_STAGE)),$(BUILD)/sic_top/reports/final.spef)
DISABLE_PINS        = DISABLE_REGISTERS='u_register_file.beam_disable_q*' DISABLE_MASK_TO='u_scheduler.*' \
                      DISABLE_START='u_scheduler.start_ready_q*' \
                      DISABLE_READ_SELECT='u_register_file.disable_read_q*' DISABLE_READ_TO='u_axi_lite_slave.rdata_q*'
.PHONY: disable-paths disable-paths-final disable-paths-fault
disable-paths-final:
	@$(MAKE) --no-print-directory disable-paths DISABLE_STAGE=final

disable-paths: | $(BUILD)/sic_top/$(DISABLE_STAGE).odb
	@mkdir -p $(OWN_DIR)
	@$(call stage_env,sic_top) INPUT_DB=$(BUILD)/sic_top/$(DISABLE_STAGE).odb SPEF_FILE=$(DISABLE_SPEF) \
	SLOW_LIB_FILES="$(SLOW_CELL_LIBS) $(ROUTED_VIEWS)/sic_beam_slow.lib" FAST_LIB_FILES="$(FAST_CELL_LIBS) $(ROUTED_VIEWS)/sic_beam_fast.lib" \
	DISABLE_REPORT=$(OWN_DIR)/disable_$(DISABLE_STAGE).rpt DISABLE_SLACK_FLOOR=$(DISABLE_SLACK_FLOOR) $(DISABLE_PINS) \
	$(LAYOUT) scripts/disable_paths.tcl $(call run,$(OWN_DIR)/disable_$(DISABLE_STAGE).log)
	@grep "^disable:" $(OWN_DIR)/disable_$(DISABLE_STAGE).log

# The report must fail on a read-back select that matches no register.
disable-paths-fault: | $(BUILD)/sic_top/$(DISABLE_STAGE).odb
	@mkdir -p $(OWN_DIR)/fault
	@if $(call stage_env,sic_top) INPUT_DB=$(BUILD)/sic_top/$(DISABLE_STAGE).odb SPEF_FILE=$(DISABLE_SPEF) \
	    SLOW_LIB_FILES="$(SLOW_CELL_LIBS) $(ROUTED_VIEWS)/sic_beam_slow.lib" FAST_LIB_FILES="$(FAST_CELL_LIBS) $(ROUTED_VIEWS)/sic_beam_fast.lib" \
	    DISABLE_REPORT=$(OWN_DIR)/fault/disable.rpt DISABLE_SLACK_FLOOR=$(DISABLE_SLACK_FLOOR) $(DISABLE_PINS) \
	    DISABLE_READ_SELECT='u_register_file.no_such_select_q*' \
	    $(LAYOUT) scripts/disable_paths.tcl > $(OWN_DIR)/fault/disable.log 2>&1; then \
	    echo "FAIL  the disable report passed a group without pins"; exit 1; fi
	@grep "^disable: FAIL  read_back: no pin matches" $(OWN_DIR)/fault/disable.log
	@echo "PASS  the disable report fails on a group without pins"

# The partition runs first, because the top takes its total power.
ir_summary = python3 scripts/ir_budget.py summary --budget $(IR_BUDGET_PCT) --stage $(LAST_STAGE)
ir-share: $(OWN_DIR)/ir_sic_beam.txt $(OWN_DIR)/ir_sic_top.txt
	@$(ir_summary) $(OWN_DIR)/ir_sic_beam.txt:$(IR_SHARE_sic_beam) $(OWN_DIR)/ir_sic_top.txt:$(IR_SHARE_sic_top)

$(OWN_DIR)/ir_sic_top.txt: $(OWN_DIR)/ir_sic_beam.txt | $(ROUTED_VIEWS)/sic_beam_typical.lib
$(OWN_DIR)/ir_%.txt: FORCE | $(BUILD)/%/$(LAST_STAGE).odb
	@mkdir -p $(OWN_DIR)/$*
	@rm -f $@
	@python3 scripts/ir_budget.py power $(SIGNOFF_REPORT_$*) > $(OWN_DIR)/$*/signoff_power.txt
	@$(call own_env,$*,$(IR_CORNER)) TYPICAL_LIB_FILES="$(TYPICAL_CELL_LIBS) $(TYPICAL_MACRO_LIBS_$*)" \
	IR_SUPPLY_VOLTS=$(IR_SUPPLY_VOLTS) SIGNOFF_POWER=$(OWN_DIR)/$*/signoff_power.txt \
	IR_RESULT=$@ PARTITION_RESULT=$(OWN_DIR)/ir_sic_beam.txt \
	$(LAYOUT) scripts/ir_share.tcl $(call run,$(OWN_DIR)/$*/ir.log)
	@grep "^ir:" $(OWN_DIR)/$*/ir.log

# The summary must fail with the partition's share at 0.01% and on a
# partition result without its VSS line, and the run must stop on a missing
# sign-off report and on one without its power figure.
ir-share-fault: $(OWN_DIR)/ir_sic_beam.txt $(OWN_DIR)/ir_sic_top.txt
	@mkdir -p $(OWN_DIR)/fault
	@if $(ir_summary) $(OWN_DIR)/ir_sic_beam.txt:0.01 $(OWN_DIR)/ir_sic_top.txt:$(IR_SHARE_sic_top) \
	    > $(OWN_DIR)/fault/share.log 2>&1; then \
	    echo "FAIL  IR summary passed a share of 0.01%"; exit 1; fi
	@grep "^FAIL  sic_beam VDD" $(OWN_DIR)/fault/share.log
	@grep -v "^drop VSS" $(OWN_DIR)/ir_sic_beam.txt > $(OWN_DIR)/fault/no_vss.txt
	@if $(ir_summary) $(OWN_DIR)/fault/no_vss.txt:$(IR_SHARE_sic_beam) $(OWN_DIR)/ir_sic_top.txt:$(IR_SHARE_sic_top) \
	    > $(OWN_DIR)/fault/no_vss.log 2>&1; then \
	    echo "FAIL  IR summary passed a result without VSS"; exit 1; fi
	@grep "^ir: no VSS drop" $(OWN_DIR)/fault/no_vss.log
	@rm -rf $(OWN_DIR)/fault/missing
	@if $(MAKE) --no-print-directory OWN_DIR=$(OWN_DIR)/fault/missing \
	    SIGNOFF_REPORT_sic_beam=$(OWN_DIR)/fault/missing/report.json $(OWN_DIR)/fault/missing/ir_sic_beam.txt \
	    > $(OWN_DIR)/fault/missing.log 2>&1; then \
	    echo "FAIL  IR run passed without a sign-off report"; exit 1; fi
	@grep "^ir: no sign-off report at $(OWN_DIR)/fault/missing/report.json" $(OWN_DIR)/fault/missing.log
	@test ! -e $(OWN_DIR)/fault/missing/ir_sic_beam.txt
	@sed 's/"power_mw": \([0-9]\)/"total_mw": \1/' $(SIGNOFF_REPORT_sic_beam) > $(OWN_DIR)/fault/no_power.json
	@if python3 scripts/ir_budget.py power $(OWN_DIR)/fault/no_power.json > $(OWN_DIR)/fault/no_power.log 2>&1; then \
	    echo "FAIL  IR run passed a sign-off report without power_mw"; exit 1; fi
	@grep "^ir: no power_mw figure" $(OWN_DIR)/fault/no_power.log
	@echo "PASS  IR summary fails on a share of 0.01% and on a missing rail, the run on a missing report or figure"

FORCE:

clean:
	rm -rf $(BUILD)/sic_beam $(BUILD)/sic_top $(BUILD)/signoff

# HAND-OFF
# The views of both levels from their final layouts, and a manifest of them.
# These targets read the final stages and views but never make them, so run
# route and routed-views first. A missing, empty or stale view fails.
HANDOFF_DIR      := $(BUILD)/handoff
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_LEVELS   := sic_beam sic_top
HANDOFF_FAULT    := $(HANDOFF_DIR)/fault
COMMITTED_VIEWS  := views
# Each level's GDS, and the partition's timing views, must have been made
# from the final layout as it stands, and the top from the partition's.
HANDOFF_ARGS_sic_beam := --lef $(VIEWS)/sic_beam.lef --liberty $(ROUTED_VIEWS) \
                         --made-from gds.sum=$(BUILD)/sic_beam/final.def \
                         --made-from routed_views.sum=$(BUILD)/sic_beam/final.odb \
                         --made-from routed_views.sum=$(BUILD)/sic_beam/reports/final.spef
HANDOFF_ARGS_sic_top  := --block-chains $(HANDOFF_DIR)/sic_beam/sic_beam_scan_chains.txt \
                         --made-from gds.sum=$(BUILD)/sic_top/final.def \
                         --made-from gds.sum=$(BUILD)/sic_beam/final.gds \
                         --made-from gds.sum=$(VIEWS)/sic_beam.lef \
                         $(foreach corner,slow fast,--made-from cts.sum=$(ROUTED_VIEWS)/sic_beam_$(corner).lib)
HANDOFF_LEF_sic_beam  := $(HANDOFF_WORK)/sic_beam/sic_beam.lef
handoff_manifest = python3 scripts/handoff.py manifest --out $(1) --work $(2) $(HANDOFF_LEVELS)

.PHONY: handoff handoff-views handoff-fault $(addprefix handoff-,$(HANDOFF_LEVELS))
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
	@$(call handoff_manifest,$(HANDOFF_DIR),$(HANDOFF_WORK))

# The top's chains pass through the partition's, so the partition goes first.
handoff-sic_top: handoff-sic_beam

$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	@echo "hand-off $*"
	@rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_WORK)/$*
	@mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_WORK)/$*
	@test -s $(BUILD)/$*/final.odb || { echo "handoff: missing $(BUILD)/$*/final.odb"; exit 1; }
	@INPUT_DB=$(BUILD)/$*/final.odb OUTPUT_NETLIST=$(HANDOFF_DIR)/$*/$*.v OUTPUT_PG_NETLIST=$(HANDOFF_DIR)/$*/$*_pg.v \
	$(if $(HANDOFF_LEF_$*),OUTPUT_LEF=$(HANDOFF_LEF_$*)) SCAN_TRACE=$(HANDOFF_WORK)/$*/scan_trace.txt \
	$(LAYOUT) scripts/handoff.tcl $(call run,$(HANDOFF_WORK)/$*/session.log)
	@grep "^handoff:" $(HANDOFF_WORK)/$*/session.log
	@python3 scripts/handoff.py level $* --build $(BUILD) --out $(HANDOFF_DIR) --work $(HANDOFF_WORK) $(HANDOFF_ARGS_$*)

# The committed views: the partition's abstract and timing views and both
# levels' scan chains. The constraints are committed in constraints/ already.
handoff-views:
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(addprefix $(HANDOFF_DIR)/sic_beam/sic_beam,.lef _slow.lib _typical.lib _fast.lib _scan_chains.txt) $(COMMITTED_VIEWS)/
	cp $(HANDOFF_DIR)/sic_top/sic_top_scan_chains.txt $(COMMITTED_VIEWS)/

# Copies of the hand-off as links, each with one fault: the manifest must fail
# on an empty view and on a missing one, the description of the top's chains
# when a partition chain leaves on another chain's port, the trace on a
# partition whose 100th flop of chain 5 has lost its scan input, and the
# partition's views when its GDS stamp names another DEF.
handoff-fault:
	@rm -rf $(HANDOFF_FAULT)
	@mkdir -p $(HANDOFF_FAULT)/empty $(HANDOFF_FAULT)/missing $(HANDOFF_FAULT)/work/sic_top
	@for case in empty missing; do \
	    for level in $(HANDOFF_LEVELS); do \
	        cp -as $(abspath $(HANDOFF_DIR)/$$level) $(HANDOFF_FAULT)/$$case/$$level || exit 1; \
	    done; \
	done
	@rm $(HANDOFF_FAULT)/empty/sic_beam/sic_beam_fast.lib
	@: > $(HANDOFF_FAULT)/empty/sic_beam/sic_beam_fast.lib
	@if $(call handoff_manifest,$(HANDOFF_FAULT)/empty,$(HANDOFF_WORK)) > $(HANDOFF_FAULT)/empty.log 2>&1; then \
	    echo "FAIL  the manifest passed an empty view"; exit 1; fi
	@grep "^handoff: empty .*sic_beam_fast.lib" $(HANDOFF_FAULT)/empty.log
	@rm $(HANDOFF_FAULT)/missing/sic_top/sic_top.spef
	@if $(call handoff_manifest,$(HANDOFF_FAULT)/missing,$(HANDOFF_WORK)) > $(HANDOFF_FAULT)/missing.log 2>&1; then \
	    echo "FAIL  the manifest passed a missing view"; exit 1; fi
	@grep "^handoff: missing .*sic_top.spef" $(HANDOFF_FAULT)/missing.log
	@sed 's/^  through u_beam_2 scan_in\[3\] scan_out\[3\]$$/  through u_beam_2 scan_in[3] scan_out[4]/' \
	    $(HANDOFF_WORK)/sic_top/scan_trace.txt > $(HANDOFF_FAULT)/work/sic_top/scan_trace.txt
	@if cmp -s $(HANDOFF_WORK)/sic_top/scan_trace.txt $(HANDOFF_FAULT)/work/sic_top/scan_trace.txt; then \
	    echo "FAIL  handoff-fault: the chain fault was not applied"; exit 1; fi
	@mkdir -p $(HANDOFF_FAULT)/chains/sic_top
	@if python3 scripts/handoff.py level sic_top --build $(BUILD) --out $(HANDOFF_FAULT)/chains --work $(HANDOFF_FAULT)/work \
	    $(HANDOFF_ARGS_sic_top) > $(HANDOFF_FAULT)/chains.log 2>&1; then \
	    echo "FAIL  the chain description passed a partition chain on the wrong port"; exit 1; fi
	@grep "^handoff: chain 23 passes u_beam_2" $(HANDOFF_FAULT)/chains.log
	@flop=$$(awk '/^chain / { chain = $$2 } chain == 5 && $$1 == 100 { print $$2; exit }' \
	    $(HANDOFF_DIR)/sic_beam/sic_beam_scan_chains.txt); \
	INPUT_DB=$(BUILD)/sic_beam/final.odb OUTPUT_DB=$(HANDOFF_FAULT)/open.odb FAULT_FLOP="$$flop" \
	$(LAYOUT) scripts/handoff_fault.tcl $(call run,$(HANDOFF_FAULT)/open_db.log)
	@if INPUT_DB=$(HANDOFF_FAULT)/open.odb OUTPUT_NETLIST=$(HANDOFF_FAULT)/open.v OUTPUT_PG_NETLIST=$(HANDOFF_FAULT)/open_pg.v \
	    SCAN_TRACE=$(HANDOFF_FAULT)/open_trace.txt $(LAYOUT) scripts/handoff.tcl > $(HANDOFF_FAULT)/open.log 2>&1; then \
	    echo "FAIL  the chain trace passed an open scan input"; exit 1; fi
	@grep "^handoff: chain 5: net .* reaches 0 scan inputs after 99 steps" $(HANDOFF_FAULT)/open.log
	@mkdir -p $(HANDOFF_FAULT)/build/sic_beam $(HANDOFF_FAULT)/stale/sic_beam
	@awk '$$2 ~ /\/final\.def$$/ { $$1 = sprintf("%064d", 0) } { print }' $(BUILD)/sic_beam/gds.sum > $(HANDOFF_FAULT)/build/sic_beam/gds.sum
	@if python3 scripts/handoff.py level sic_beam --build $(HANDOFF_FAULT)/build --out $(HANDOFF_FAULT)/stale \
	    --work $(HANDOFF_WORK) $(HANDOFF_ARGS_sic_beam) > $(HANDOFF_FAULT)/stale.log 2>&1; then \
	    echo "FAIL  the hand-off passed a GDS merged from another DEF"; exit 1; fi
	@grep "^handoff: .*gds.sum was made from another sic_beam/final.def" $(HANDOFF_FAULT)/stale.log
	@echo "PASS  the hand-off fails on an empty view, a missing view, a stale GDS, a chain on the wrong port and an open scan input"

# KNOWN RISKS
# The boundary wires of each partition instance beside its flat slack, the
# partition's congestion around the banks, and the pictures of the final
# layouts for the documents. They read the final layouts and the flat runs
# as they stand and never rebuild them: a missing input stops the target.
RISK_DIR      := $(BUILD)/risks
RISK_GROUPS   := rep_* cmd_* corr_* win_*
RISK_LAYERS   := M2 M3 M4 M5 M6 M7
RISK_IMAGES   := doc/images
RISK_IMAGE_KB := 400
PICTURE_SHEET := QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/picture_sheet.py
RISK_TOP_DB   := $(BUILD)/sic_top/$(LAST_STAGE).odb
RISK_BEAM_DB  := $(BUILD)/sic_beam/$(LAST_STAGE).odb
RISK_PICTURES := $(addprefix $(RISK_IMAGES)/,sic_top_placement.png sic_top_strip_layers.png sic_beam_congestion.png sic_top_clock_tree.png)

# $(call risk_inputs,FILES) stops on a missing or empty input.
risk_inputs = for file in $(1); do test -s $$file || { echo "risks: missing $$file"; exit 1; }; done
# $(call check_images,FILES,LIMIT_KB) fails on a picture that is missing or larger than the limit.
check_images = for image in $(1); do \
	    test -s $$image || { echo "FAIL  $$image is missing"; exit 1; }; \
	    size=$$(( ($$(stat -c %s $$image) + 1023) / 1024 )); \
	    if [ $$size -gt $(2) ]; then echo "FAIL  $$image is $$size kB, over $(2) kB"; exit 1; fi; \
	    echo "PASS  $$image is $$size kB"; done

# $(call risk_trace_env,PORT_GROUPS,OUTPUT) and $(call risk_table,TRACES,FLAT_DIR)
risk_trace_env = LEF_FILES="$(call LEFS,sic_top)" LIB_FILES="$(SLOW_CELL_LIBS) $(ROUTED_VIEWS)/sic_beam_slow.lib" \
                 TOP_DB=$(RISK_TOP_DB) PARTITION_NAME=sic_beam PORT_GROUPS="$(1)" OUTPUT=$(2)
risk_table = python3 scripts/risk_wires.py $(1) $(2)/slow $(2)/fast --groups $(foreach group,$(RISK_GROUPS),'$(group)')

.PHONY: risks risk-wires risk-congestion risk-pictures risks-fault
risks: risk-wires risk-congestion risk-pictures

risk-wires:
	@$(call risk_inputs,$(RISK_TOP_DB) $(FLAT_DIR)/slow/port_groups.csv $(FLAT_DIR)/slow/ports.csv $(FLAT_DIR)/fast/port_groups.csv)
	@mkdir -p $(RISK_DIR)
	@$(call risk_trace_env,$(RISK_GROUPS),$(RISK_DIR)/wires.csv) \
	$(LAYOUT) scripts/risk_wires.tcl $(call run,$(RISK_DIR)/wires.log)
	@grep "^wires:" $(RISK_DIR)/wires.log
	@$(call risk_table,$(RISK_DIR)/wires.csv,$(FLAT_DIR)) -o $(RISK_DIR)/port_wires.rst

# Global route of the partition's final placement in a session of its own,
# with the flow's routing settings and nothing written back.
risk-congestion:
	@$(call risk_inputs,$(RISK_BEAM_DB))
	@mkdir -p $(RISK_DIR)/congestion
	@$(call stage_env,sic_beam) CORNERS=slow INPUT_DB=$(RISK_BEAM_DB) REPORT_DIR=$(RISK_DIR)/congestion \
	OUTPUT_DIR=$(RISK_DIR)/congestion $(LAYOUT) scripts/risk_congestion.tcl $(call run,$(RISK_DIR)/congestion/congestion.log)
	@grep -A 12 "GRT-0096" $(RISK_DIR)/congestion/congestion.log
	@grep "^congestion: .*written" $(RISK_DIR)/congestion/congestion.log

# The top's placement and signal wires with the supplies hidden, its strip
# layer by layer, the partition's congestion map and the top's clock tree.
risk-pictures:
	@$(call risk_inputs,$(BUILD)/sic_top/final.def $(BUILD)/sic_beam/final.def)
	@rm -rf $(RISK_DIR)/pictures
	@mkdir -p $(RISK_DIR)/pictures $(RISK_IMAGES)
	@LEF_FILES="$(call LEFS,sic_top)" DEF_FILE=$(BUILD)/sic_top/final.def IMAGE=$(RISK_DIR)/pictures/placement.png \
	IMAGE_RESOLUTION=0.45 IMAGE_LAYERS="$(RISK_LAYERS)" IMAGE_STRIP_OVERLAP=6 IMAGE_LAYER_DIR=$(RISK_DIR)/pictures \
	$(VIEWER) scripts/picture_routing.tcl $(call run,$(RISK_DIR)/pictures/routing.log)
	@PANELS="$(RISK_DIR)/pictures/placement.png" IMAGE=$(RISK_IMAGES)/sic_top_placement.png $(PICTURE_SHEET)
	@PANELS="cells=$(RISK_DIR)/pictures/density.png $(foreach layer,$(RISK_LAYERS),$(layer)=$(RISK_DIR)/pictures/$(layer).png)" \
	IMAGE=$(RISK_IMAGES)/sic_top_strip_layers.png $(PICTURE_SHEET)
	@SETTINGS=$(FLOW_DIR)/sic_beam.tcl LEF_FILES="$(call LEFS,sic_beam)" LIB_FILES="$(SLOW_CELL_LIBS) $(SRAM_LIB)" \
	DEF_FILE=$(BUILD)/sic_beam/final.def SDC_FILE=$(SDC_sic_beam) IMAGE_HEATMAP="ShowLegend 1" IMAGE_RESOLUTION=0.2 \
	IMAGE=$(RISK_DIR)/pictures/congestion.png $(VIEWER) scripts/picture_congestion.tcl $(call run,$(RISK_DIR)/pictures/congestion.log)
	@grep -A 12 "GRT-0096" $(RISK_DIR)/pictures/congestion.log
	@PANELS="$(RISK_DIR)/pictures/congestion.png" IMAGE=$(RISK_IMAGES)/sic_beam_congestion.png $(PICTURE_SHEET)
	@LEF_FILES="$(call LEFS,sic_top)" DEF_FILE=$(BUILD)/sic_top/final.def IMAGE_RESOLUTION=0.25 IMAGE_SECTIONS=2 \
	IMAGE_STRIP_OVERLAP=6 IMAGE_PANEL_DIR=$(RISK_DIR)/pictures $(VIEWER) scripts/picture_clock.tcl $(call run,$(RISK_DIR)/pictures/clock.log)
	@grep "^picture: .*clock nets" $(RISK_DIR)/pictures/clock.log
	@PANELS="west=$(RISK_DIR)/pictures/clock_0.png east=$(RISK_DIR)/pictures/clock_1.png" \
	IMAGE=$(RISK_IMAGES)/sic_top_clock_tree.png $(PICTURE_SHEET)
	@$(call check_images,$(RISK_PICTURES),$(RISK_IMAGE_KB))

# The table must stop on flat results without one instance's group, the
# trace on a port group that matches no port, the congestion report on
# settings that name no SRAM A, and the picture check on a limit of 1 kB.
risks-fault:
	@$(call risk_inputs,$(RISK_DIR)/wires.csv $(RISK_TOP_DB) $(RISK_BEAM_DB) $(RISK_PICTURES))
	@rm -rf $(RISK_DIR)/fault
	@mkdir -p $(RISK_DIR)/fault/flat/slow $(RISK_DIR)/fault/flat/fast $(RISK_DIR)/fault/flow
	@cp $(FLAT_DIR)/slow/port_groups.csv $(RISK_DIR)/fault/flat/slow/
	@cp $(FLAT_DIR)/fast/port_groups.csv $(RISK_DIR)/fault/flat/fast/
	@awk -F, 'NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i } \
	    NR == 1 || $$column["instance"] != "u_beam_3" || $$column["group"] != "corr_*"' \
	    $(FLAT_DIR)/slow/ports.csv > $(RISK_DIR)/fault/flat/slow/ports.csv
	@if $(call risk_table,$(RISK_DIR)/wires.csv,$(RISK_DIR)/fault/flat) -o $(RISK_DIR)/fault/port_wires.rst \
	    > $(RISK_DIR)/fault/table.log 2>&1; then echo "FAIL  the wire table passed without u_beam_3's corr_* ports"; exit 1; fi
	@grep "^risk wires: no port slack at slow for u_beam_3 corr_\*" $(RISK_DIR)/fault/table.log
	@if $(call risk_trace_env,$(RISK_GROUPS) nothing_*,$(RISK_DIR)/fault/wires.csv) $(LAYOUT) scripts/risk_wires.tcl \
	    > $(RISK_DIR)/fault/trace.log 2>&1; then echo "FAIL  the trace passed a group without ports"; exit 1; fi
	@grep -o "wires: no connected port of u_beam_0 matches nothing_\*" $(RISK_DIR)/fault/trace.log
	@cp $(FLOW_DIR)/load.tcl $(RISK_DIR)/fault/flow/
	@sed 's/^set SRAM_A_PATTERN .*/set SRAM_A_PATTERN {*no_such_sram*}/' $(FLOW_DIR)/sic_beam.tcl > $(RISK_DIR)/fault/flow/sic_beam.tcl
	@if cmp -s $(FLOW_DIR)/sic_beam.tcl $(RISK_DIR)/fault/flow/sic_beam.tcl; then echo "FAIL  the SRAM fault was not applied"; exit 1; fi
	@if $(call stage_env,sic_beam) FLOW_DIR=$(RISK_DIR)/fault/flow CORNERS=slow INPUT_DB=$(RISK_BEAM_DB) \
	    REPORT_DIR=$(RISK_DIR)/fault OUTPUT_DIR=$(RISK_DIR)/fault $(LAYOUT) scripts/risk_congestion.tcl \
	    > $(RISK_DIR)/fault/congestion.log 2>&1; then echo "FAIL  the congestion report passed without SRAM A"; exit 1; fi
	@grep -o "congestion: bank [0-9] has two SRAMs B" $(RISK_DIR)/fault/congestion.log
	@if ( $(call check_images,$(RISK_PICTURES),1) ) > $(RISK_DIR)/fault/images.log 2>&1; then \
	    echo "FAIL  the picture check passed a limit of 1 kB"; exit 1; fi
	@grep "^FAIL" $(RISK_DIR)/fault/images.log
	@echo "PASS  the risk reports fail on a missing port group, a group without ports and unnamed SRAMs, the pictures on their size"


# SPARE CELLS LEFT
# The top's spare cells by kind and by group, for the integration notes and a
# later metal-only change. The fault run gives the count a netlist whose
# spares belong to no group of the top, which must stop it.
SPARE_DIR := $(BUILD)/sic_top/spares

.PHONY: spares spares-fault
spares: $(BUILD)/sic_top/$(LAST_STAGE).odb
	@mkdir -p $(SPARE_DIR)
	@python3 scripts/spare_use.py $(BUILD)/sic_top/$(LAST_STAGE).v $(BUILD)/sic_top/reports/spares.txt -o $(SPARE_DIR)/spare_use.csv

spares-fault: $(BUILD)/sic_top/$(LAST_STAGE).odb $(BUILD)/sic_beam/$(LAST_STAGE).odb
	@mkdir -p $(SPARE_DIR)/fault
	@if python3 scripts/spare_use.py $(BUILD)/sic_beam/$(LAST_STAGE).v $(BUILD)/sic_top/reports/spares.txt \
	    -o $(SPARE_DIR)/fault/spare_use.csv > $(SPARE_DIR)/fault/spares.log 2>&1; then \
	    echo "FAIL  the spare count passed spares of another level"; exit 1; fi
	@grep "^spare use: spare_.* belongs to no group" $(SPARE_DIR)/fault/spares.log
	@echo "PASS  the spare count stops on spares outside the groups"

include tests/bench_faults.mk
include scripts/power.mk
