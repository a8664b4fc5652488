# RELEASE 1.2: BEAM DISABLE AS A METAL-ONLY ECO OF THE RELEASE 1.1 TOP
# The ECO starts from the routed top of release 1.1, which the frozen flow
# above rebuilds, and changes only wires and vias. Its RTL, testbench and
# model changes are patches, applied to a copy of the sources.
ECO_DIR       := $(BUILD)/sic_top_eco
ECO_SRC       := $(BUILD)/eco/src
ECO_SYNTH     := $(BUILD)/eco
ECO_PATCHES   := eco/rtl.patch eco/model.patch $(wildcard eco/tb.patch)
ECO_COPIED    := rtl tb model tests designs
ECO_RTL_FILES  = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_LIBERTY   := $(SLOW_CELL_LIBS)

.PHONY: eco-sources eco-synth eco-top eco-gds eco-route-checks eco-equivalence eco-bench eco-mutants

# PATCHED SOURCES
# A fresh copy whenever a patch or a copied file changes.
eco-sources: $(ECO_SRC)/sources.sum

$(ECO_DIR)/sources.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(ECO_SRC)/sources.sum: $(ECO_DIR)/sources.stamp
	@echo "eco sources"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@cp $< $@

# The patched RTL, synthesized as the top is, as the reference of the
# equivalence proof and of sign-off's netlist checks.
eco-synth: $(ECO_SYNTH)/sic_top/synth.v

$(ECO_SYNTH)/sic_top/synth.sum: FORCE | $(ECO_SRC)/sources.sum
	$(call stamp,$(ECO_RTL_FILES) $(SDC_sic_top) tools/synth.tcl $(VIEWS)/sic_beam_slow.lib,sic_top $(VT_LIST) $(SYNTH_DONT_USE) $(SYNTH_SETUP_UNCERTAINTY_sic_top) LANES=$(LANES))

$(ECO_SYNTH)/sic_top/synth.v: $(ECO_SYNTH)/sic_top/synth.sum $(VIEWS)/sic_beam_slow.lib
	@echo "synthesis sic_top with the eco"
	@mkdir -p $(@D)/reports $(@D)/logs
	@rm -rf $(@D)/stages
	@SYNTH_TOP=sic_top SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/stages SYNTH_REPORTS=$(@D)/reports \
	SYNTH_THREADS=$(NUM_CORES) SYNTH_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SLOW_MACRO_LIBS_sic_top)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LEFS="$(call LEFS,sic_top)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_sic_top)" SYNTH_SOURCES="$(ECO_RTL_FILES)" SYNTH_SDC=$(SDC_sic_top) \
	SYNTH_SETUP_UNCERTAINTY="$(SYNTH_SETUP_UNCERTAINTY_sic_top)" SYNTH_DEFINES="SIC_LANES=$(LANES)" \
	$(SYNTHESIZE) $(call run,$(@D)/logs/synth.log)

# NETS BY FUNCTION
$(ECO_DIR)/eco_nets.sum: FORCE | $(BUILD)/sic_top/final.odb
	$(call stamp,$(BUILD)/sic_top/final.v scripts/eco_nets.py,$(ECO_LIBERTY))

$(ECO_DIR)/eco_nets.tcl: $(ECO_DIR)/eco_nets.sum
	@python3 scripts/eco_nets.py $(BUILD)/sic_top/final.v --liberty $(ECO_LIBERTY) -o $@

# ECO STAGE
# Spares rewired, the touched nets routed again, and the final database,
# netlist, parasitics and scan chains of the ECO top.
ECO_STAGE_FILES = $(BUILD)/sic_top/final.odb $(BUILD)/sic_top/reports/final.spef $(BUILD)/sic_top/reports/scan_chains.txt \
                  $(ECO_DIR)/eco_nets.tcl $(SDC_sic_top) $(HOLD_SDC_sic_top) $(call FLOW_SCRIPTS,sic_top) \
                  $(FLOW_DIR)/eco_beam_disable.tcl $(ROUTED_VIEWS)/sic_beam_slow.lib $(ROUTED_VIEWS)/sic_beam_fast.lib

$(ECO_DIR)/final.sum: FORCE | $(ECO_DIR)/eco_nets.tcl
	$(call stamp,$(ECO_STAGE_FILES),$(VT_LIST) $(DONT_USE_CELLS))

eco-top: $(ECO_DIR)/final.odb
$(ECO_DIR)/final.odb: private SLOW_MACRO_LIBS_sic_top := $(ROUTED_VIEWS)/sic_beam_slow.lib
$(ECO_DIR)/final.odb: private FAST_MACRO_LIBS_sic_top := $(ROUTED_VIEWS)/sic_beam_fast.lib
$(ECO_DIR)/final.odb: $(ECO_DIR)/final.sum
	@echo "eco beam disable"
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	@$(call stage_env,sic_top) REPORT_DIR=$(ECO_DIR)/reports SCAN_CHAIN_REPORT=$(ECO_DIR)/reports/scan_chains.txt \
	INPUT_SCAN_REPORT=$(BUILD)/sic_top/reports/scan_chains.txt ECO_NETS=$(ECO_DIR)/eco_nets.tcl \
	INPUT_DB=$(BUILD)/sic_top/final.odb INPUT_SPEF=$(BUILD)/sic_top/reports/final.spef \
	OUTPUT_GROUTE_DB=$(ECO_DIR)/groute.odb OUTPUT_DB=$@ OUTPUT_DEF=$(ECO_DIR)/final.def \
	OUTPUT_NETLIST=$(ECO_DIR)/final.v OUTPUT_SPEF=$(ECO_DIR)/reports/final.spef \
	$(LAYOUT) $(FLOW_DIR)/eco_beam_disable.tcl $(call run,$(ECO_DIR)/logs/eco.log)
	@grep -E "^eco" $(ECO_DIR)/logs/eco.log

$(ECO_DIR)/gds.sum: FORCE | $(ECO_DIR)/final.odb
	$(call stamp,$(ECO_DIR)/final.def $(FLOW_DIR)/gds.py $(call LEFS,sic_top) $(GDS_FILES) $(GDS_MACROS_sic_top) $(GDS_TECH),)

eco-gds: $(ECO_DIR)/final.gds
$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.sum
	@echo "gds sic_top eco"
	@DEF_FILE=$(ECO_DIR)/final.def GDS_FILE=$@ TECH_FILE=$(GDS_TECH) LEF_FILES="$(abspath $(call LEFS,sic_top))" \
	CELL_GDS="$(GDS_FILES) $(abspath $(GDS_MACROS_sic_top))" $(GDS_MERGE) $(FLOW_DIR)/gds.py $(call run,$(ECO_DIR)/logs/gds.log)
	@grep -E "^gds" $(ECO_DIR)/logs/gds.log

# EQUIVALENCE
# The ECO's final netlist, scan and all, against the patched RTL in
# functional mode. The search takes the stages of both the patched
# synthesis and the release 1.1 synthesis that the layout came from.
eco-equivalence: $(ECO_DIR)/final.odb $(ECO_SYNTH)/sic_top/synth.v
	@echo "equivalence sic_top eco"
	@$(EQUIVALENCE) sic_top $(ECO_DIR)/final.v "$(ECO_SYNTH)/sic_top/stages $(BUILD)/sic_top/stages" $(ECO_DIR)/equivalence \
	    "$(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS_sic_top)" "$(BLACKBOXES_sic_top)" "$(ASYNC_RESETS_sic_top)" $(ECO_RTL_FILES)

# SCAN SHIFT AND RESET RUN
# Every chain of the ECO top, with the six partitions, shifted through the
# ECO's final netlist, and the reset run on the patched RTL from an unknown
# state. The fault run swaps two scan inputs of the ECO's chain.
SCAN_TOP_sic_top_eco     := sic_top
SCAN_CHAINS_sic_top_eco  := $(SCAN_CHAINS_sic_top)
SCAN_REPORTS_sic_top_eco := $(ECO_DIR)/reports/scan_chains.txt $(BUILD)/sic_beam/reports/scan_chains.txt
ECO_SCAN_NETLISTS        := $(BUILD)/sic_beam/final.v $(ECO_DIR)/final.v
ECO_SCAN_CHAIN            = $(shell sed -n 's/^eco: scan chain \([0-9]*\) gains.*/\1/p' $(ECO_DIR)/logs/eco.log)

.PHONY: eco-scan-shift eco-scan-shift-fault eco-reset-x
eco-scan-shift: $(BUILD)/sic_beam/final.odb $(ECO_DIR)/final.odb $(SIM_DIR)/cells/files.f
	@$(call scan_shift,sic_top_eco,$(ECO_SCAN_NETLISTS),scan_sic_top_eco); exit $$status

eco-scan-shift-fault: $(BUILD)/sic_beam/final.odb $(ECO_DIR)/final.odb $(SIM_DIR)/cells/files.f
	@python3 scripts/scan_fault.py $(ECO_DIR)/final.v $(ECO_DIR)/reports/scan_chains.txt $(ECO_SCAN_CHAIN) swap $(SIM_DIR)/fault_eco.v
	@$(call scan_shift,sic_top_eco,$(BUILD)/sic_beam/final.v $(SIM_DIR)/fault_eco.v,scan_fault_eco); \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL  chain $(ECO_SCAN_CHAIN):" $(SIM_DIR)/scan_fault_eco.log; then \
	    echo "FAIL  scan shift missed two swapped scan inputs in the ECO's chain"; exit 1; fi
	@echo "PASS  scan shift fails on the ECO's broken chain"

eco-reset-x: eco-sources
	@mkdir -p $(SIM_DIR)
	@$(call reset_x,$(ECO_RTL_FILES),reset_x_eco); exit $$status

# FLAT TIMING
# The ECO top with its six partitions, as make flat times release 1.1, in a
# folder of its own.
ECO_FLAT_DIR := $(BUILD)/flat_eco

.PHONY: eco-flat eco-flat-fault
eco-flat: $(ECO_DIR)/final.odb
	@$(MAKE) --no-print-directory flat FLAT_TOP=$(ECO_DIR) FLAT_DIR=$(ECO_FLAT_DIR) FLAT_ALONE_DIR=$(ECO_FLAT_DIR)/partition

# ROUTED CHECKS
# Setup, hold, router violations and unrouted nets of the ECO stage, and the
# placed layout's macros, keep-outs and pins, which the ECO must keep. Its
# chains are held by the scan shift, because the used spare flops are no
# longer tied as the chains check expects of spares.
eco-routed-checks: $(ECO_DIR)/final.odb
	@python3 scripts/check_slack.py $(ECO_DIR)/logs/eco.log sic_top_eco signoff/pending eco
	@$(call check_env,sic_top) DEF_FILE=$(ECO_DIR)/final.def CHECKS="macros keepouts pins" \
	$(VIEWER) scripts/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|floorplan check|Error)"; test $${PIPESTATUS[0]} -eq 0
	@python3 scripts/check_vt.py $(ECO_DIR)/final.v 28

# SIGN-OFF ITEMS
eco-bench: eco-sources
	signoff run signoff/sic_top_eco.toml -j $(NUM_CORES) --only lock,design,bench --out $(BUILD)/signoff/sic_top_eco.bench

eco-mutants: eco-sources
	signoff run signoff/sic_top_eco.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/sic_top_eco.mutants

eco-early: $(ECO_DIR)/final.odb eco-sources eco-synth routed-views
	signoff run signoff/sic_top_eco.toml -j $(NUM_CORES) --early $(ECO_DIR)/final.def --out $(BUILD)/signoff/sic_top_eco.early

# HAND-OFF
# The ECO top's views beside those of release 1.1, with its own scan chains
# and the constraints of the top, which the ECO keeps.
HANDOFF_LEVELS += sic_top_eco
HANDOFF_ARGS_sic_top_eco := --block-chains $(HANDOFF_DIR)/sic_beam/sic_beam_scan_chains.txt \
                            --constraints-level sic_top --stage "eco-top (flow/eco_beam_disable.tcl)" \
                            --made-from gds.sum=$(ECO_DIR)/final.def \
                            --made-from gds.sum=$(BUILD)/sic_beam/final.gds \
                            --made-from final.sum=$(BUILD)/sic_top/final.odb

.PHONY: handoff-sic_top_eco
handoff: handoff-sic_top_eco
handoff-sic_top_eco: handoff-sic_beam $(ECO_DIR)/final.gds
	@echo "hand-off sic_top_eco"
	@rm -rf $(HANDOFF_DIR)/sic_top_eco $(HANDOFF_WORK)/sic_top_eco
	@mkdir -p $(HANDOFF_DIR)/sic_top_eco $(HANDOFF_WORK)/sic_top_eco
	@INPUT_DB=$(ECO_DIR)/final.odb OUTPUT_NETLIST=$(HANDOFF_DIR)/sic_top_eco/sic_top_eco.v \
	OUTPUT_PG_NETLIST=$(HANDOFF_DIR)/sic_top_eco/sic_top_eco_pg.v SCAN_TRACE=$(HANDOFF_WORK)/sic_top_eco/scan_trace.txt \
	$(LAYOUT) scripts/handoff.tcl $(call run,$(HANDOFF_WORK)/sic_top_eco/session.log)
	@grep "^handoff:" $(HANDOFF_WORK)/sic_top_eco/session.log
	@python3 scripts/handoff.py level sic_top_eco --build $(BUILD) --out $(HANDOFF_DIR) --work $(HANDOFF_WORK) $(HANDOFF_ARGS_sic_top_eco)

handoff-views: handoff-views-eco
.PHONY: handoff-views-eco
handoff-views-eco:
	cp $(HANDOFF_DIR)/sic_top_eco/sic_top_eco_scan_chains.txt $(COMMITTED_VIEWS)/

# SPARES LEFT
# The spare cells that the ECO used and those left, by kind and by group,
# for the integration notes and a further change.
eco-spares: $(ECO_DIR)/final.odb
	@python3 scripts/spare_use.py $(ECO_DIR)/final.v $(BUILD)/sic_top/reports/spares.txt -o $(ECO_DIR)/reports/spare_use.csv

# FAULT RUNS
# The net search must stop on a netlist whose write strobe register has
# another name, and the spare count on a netlist whose spares belong to no
# group of the top.
ECO_FAULT_DIR := $(ECO_DIR)/fault

.PHONY: eco-faults eco-nets-fault eco-spares-fault
eco-faults: eco-nets-fault eco-spares-fault eco-cases-fault eco-bench-faults

eco-nets-fault: $(ECO_DIR)/eco_nets.tcl
	@mkdir -p $(ECO_FAULT_DIR)
	@sed 's/u_axi_lite_slave\.write_strobe_q\[0\]/u_axi_lite_slave.renamed_strobe_q[0]/' $(BUILD)/sic_top/final.v > $(ECO_FAULT_DIR)/renamed.v
	@if cmp -s $(BUILD)/sic_top/final.v $(ECO_FAULT_DIR)/renamed.v; then echo "FAIL  the strobe register was not renamed"; exit 1; fi
	@if python3 scripts/eco_nets.py $(ECO_FAULT_DIR)/renamed.v --liberty $(ECO_LIBERTY) -o $(ECO_FAULT_DIR)/nets.tcl \
	    > $(ECO_FAULT_DIR)/nets.log 2>&1; then echo "FAIL  the net search passed without the strobe register"; exit 1; fi
	@grep "^eco nets: register u_axi_lite_slave.write_strobe_q\[0\] matches 0 cells" $(ECO_FAULT_DIR)/nets.log
	@echo "PASS  the net search stops on a missing register"

eco-spares-fault: $(ECO_DIR)/final.odb
	@mkdir -p $(ECO_FAULT_DIR)
	@if python3 scripts/spare_use.py $(BUILD)/sic_beam/final.v $(BUILD)/sic_top/reports/spares.txt \
	    -o $(ECO_FAULT_DIR)/spare_use.csv > $(ECO_FAULT_DIR)/spares.log 2>&1; then \
	    echo "FAIL  the spare count passed spares of another level"; exit 1; fi
	@grep "^spare use: spare_.* belongs to no group" $(ECO_FAULT_DIR)/spares.log
	@echo "PASS  the spare count stops on spares outside the groups"

# BENCH FAULT RUNS
# Each fault of eco/faults/ is planted in a copy of the patched sources,
# whose bench is built as the sign-off bench is, and the run that
# ECO_FAULT_RUN_NAME names must fail with the text of ECO_FAULT_SAYS_NAME.
# The fault builds skip the compiler's optimisation, which takes a build
# from about 20 minutes to about 3 here, and the runs stay short.
ECO_BENCH_FAULTS := settling_zero hold_always write_on_read decode_low_bits empty_check_cleared param_for_disabled
ECO_DISABLE_RUN  := +test=registers +seed=7 +also=beam_disable
ECO_FAULT_RUN_settling_zero       := $(ECO_DISABLE_RUN)
ECO_FAULT_SAYS_settling_zero      := LAST_TAG outcome 0, expected 2
ECO_FAULT_RUN_hold_always         := $(ECO_DISABLE_RUN)
ECO_FAULT_SAYS_hold_always        := 9 with no write
ECO_FAULT_RUN_write_on_read       := $(ECO_DISABLE_RUN)
ECO_FAULT_SAYS_write_on_read      := not the old value
ECO_FAULT_RUN_decode_low_bits     := $(ECO_DISABLE_RUN)
ECO_FAULT_SAYS_decode_low_bits    := unmapped 830 with BEAM_DISABLE 2A
ECO_FAULT_RUN_empty_check_cleared := $(ECO_DISABLE_RUN)
ECO_FAULT_SAYS_empty_check_cleared := LAST_TAG outcome -1, expected 0
ECO_FAULT_RUN_param_for_disabled  := +test=exact
ECO_FAULT_SAYS_param_for_disabled := BEAM_PARAM 2 (048) reads

.PHONY: eco-bench-faults
eco-bench-faults: $(addprefix eco-bench-fault-,$(ECO_BENCH_FAULTS))

eco-bench-fault-%: eco-sources
	@rm -rf $(ECO_FAULT_DIR)/$*
	@mkdir -p $(ECO_FAULT_DIR)/$*
	@cp -r $(ECO_SRC) $(ECO_FAULT_DIR)/$*/src
	@patch -p1 -s -d $(ECO_FAULT_DIR)/$*/src < eco/faults/$*.patch || { echo "FAIL  eco/faults/$*.patch does not apply"; exit 1; }
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    designs/sic_top_eco.json | sed 's#^$(ECO_SRC)/#$(ECO_FAULT_DIR)/$*/src/#' > $(ECO_FAULT_DIR)/$*/files.f
	@verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module sic_top_tb \
	    -DSIC_LANES=4 --timescale 1ns/1ps -Mdir $(ECO_FAULT_DIR)/$*/obj -j $(NUM_CORES) \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SRAM_MODEL) -f $(ECO_FAULT_DIR)/$*/files.f \
	    $(call run,$(ECO_FAULT_DIR)/$*/build.log)
	@$(ECO_FAULT_DIR)/$*/obj/Vsic_top_tb $(ECO_FAULT_RUN_$*) +period_ns=0.7407 > $(ECO_FAULT_DIR)/$*/run.log 2>&1 < /dev/null; \
	if grep -v '^- ' $(ECO_FAULT_DIR)/$*/run.log | tail -1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $(ECO_FAULT_DIR)/$*/run.log; then \
	    echo "FAIL  the bench passed the fault $*"; exit 1; fi
	@grep -m 1 -F "$(ECO_FAULT_SAYS_$*)" $(ECO_FAULT_DIR)/$*/run.log || { echo "FAIL  the fault $* failed without its message"; exit 1; }
	@echo "PASS  the bench fails on the fault $*"

# EXACT CASE OF THE ECO
# tests/cases/exact_disable.hex is written by the patched model's
# write_exact_case.py; this target writes it again and holds the committed
# file equal to it.
ECO_CASE := tests/cases/exact_disable.hex

.PHONY: eco-cases
eco-cases: eco-sources
	@cd $(ECO_SRC)/model && python3 write_exact_case.py --case disable --seed 23 --out $(abspath $(ECO_DIR))/exact_disable.hex > /dev/null
	@cmp $(ECO_DIR)/exact_disable.hex $(ECO_CASE) || { echo "FAIL  $(ECO_CASE) differs from its generator's output"; exit 1; }
	@echo "PASS  $(ECO_CASE) equals its generator's output"

# The case check must fail on a copy of the case with one word changed.
.PHONY: eco-cases-fault
eco-cases-fault: eco-cases
	@mkdir -p $(ECO_FAULT_DIR)
	@sed '10s/^\(.\)./\10/' $(ECO_CASE) > $(ECO_FAULT_DIR)/exact_disable.hex
	@if cmp -s $(ECO_FAULT_DIR)/exact_disable.hex $(ECO_CASE); then echo "FAIL  the case was not changed"; exit 1; fi
	@if $(MAKE) --no-print-directory eco-cases ECO_CASE=$(ECO_FAULT_DIR)/exact_disable.hex > $(ECO_FAULT_DIR)/cases.log 2>&1; then \
	    echo "FAIL  the case check passed a changed case"; exit 1; fi
	@grep "^FAIL  .* differs from its generator's output" $(ECO_FAULT_DIR)/cases.log
	@echo "PASS  the case check fails on a changed case"
