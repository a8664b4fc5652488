# SUSTAINED TRAFFIC POWER
# Power at TT of both levels over the window of sustained traffic of the top
# testbench's back-to-back run, and over its whole workload run beside it.
# The bench runs the RTL top with the six partitions as their routed netlist,
# so that every cell of a partition takes its own activity, and the top's
# cells take that of their registers by name. The layouts are read as they
# stand and never rebuilt: a missing input stops the target.
POWER_DIR        := $(BUILD)/power
POWER_BENCH      := $(POWER_DIR)/bench
POWER_PERIOD_NS  := 0.7407
POWER_INSTANCES  := u_beam_0 u_beam_1 u_beam_2 u_beam_3 u_beam_4 u_beam_5
POWER_LIMITS     := signoff/sic_beam.limits.toml
# Targets at TT (Plan, 'Power')
POWER_TARGET_sic_beam := 48
POWER_TARGET_sic_top  := 300
POWER_NETLIST_sic_beam := $(BUILD)/sic_beam/$(LAST_STAGE).v
POWER_NETLIST_sic_top  := $(BUILD)/sic_top/$(LAST_STAGE).v
POWER_SPEF_sic_beam    := $(BUILD)/sic_beam/reports/$(LAST_STAGE).spef
POWER_SPEF_sic_top     := $(BUILD)/sic_top/reports/$(LAST_STAGE).spef
POWER_LIBS_sic_beam    := $(TYPICAL_CELL_LIBS) $(SRAM_LIB)
POWER_LIBS_sic_top     := $(TYPICAL_CELL_LIBS) $(ROUTED_VIEWS)/sic_beam_typical.lib
POWER_INPUTS := $(POWER_NETLIST_sic_beam) $(POWER_NETLIST_sic_top) $(POWER_SPEF_sic_beam) $(POWER_SPEF_sic_top) \
                $(ROUTED_VIEWS)/sic_beam_typical.lib

# Each simulation opens its activity file where its plusargs say. The window
# of sustained traffic ends before the run does, so it is the difference of
# two runs of the back-to-back test, one opened at each end of the window.
POWER_SIMULATIONS := back_to_back_start back_to_back_end workload_run
POWER_SAIFS       := $(addprefix $(POWER_BENCH)/,$(addsuffix .saif,$(POWER_SIMULATIONS)))
POWER_PLUSARGS_back_to_back_start := +test=back_to_back +power_from=window_start
POWER_PLUSARGS_back_to_back_end   := +test=back_to_back +power_from=window_end
POWER_PLUSARGS_workload_run       := +test=workload +power_from=run
POWER_WINDOW_back_to_back := --start $(POWER_BENCH)/back_to_back_start.saif $(POWER_BENCH)/back_to_back_start.log \
                             --end $(POWER_BENCH)/back_to_back_end.saif $(POWER_BENCH)/back_to_back_end.log
POWER_WINDOW_workload     := --start $(POWER_BENCH)/workload_run.saif $(POWER_BENCH)/workload_run.log
POWER_RUNS := back_to_back workload

# $(call power_inputs,FILES) stops on a missing or empty input.
power_inputs = for file in $(1); do test -s $$file || { echo "power: missing $$file"; exit 1; }; done

# $(call power_activity,WINDOW,LEVEL,INSTANCES,OUTPUT) and $(call power_env,LEVEL,ACTIVITY,RESULT)
power_activity = python3 scripts/power_activity.py $(1) --netlist $(POWER_NETLIST_$(2)) --module $(2) --rtl $(RTL_FILES) \
                 $(if $(filter sic_beam,$(2)),--instances $(3) --gates $(POWER_BENCH)/cells.v,--block sic_beam $(POWER_NETLIST_sic_beam)) \
                 -o $(4)
power_env = DESIGN_NAME=$(1) LIB_FILES="$(POWER_LIBS_$(1))" NETLIST=$(POWER_NETLIST_$(1)) SPEF_FILE=$(POWER_SPEF_$(1)) \
            SDC_FILE=$(SDC_$(1)) ACTIVITY="$(strip $(2))" POWER_RESULT="$(strip $(3))" $(if $(filter sic_top,$(1)),BLOCK_INSTANCES="$(POWER_INSTANCES)")
power_table = python3 scripts/power_table.py $(foreach run,$(POWER_RUNS),--run $(run) $(1)/$(run)) --limits $(POWER_LIMITS) \
              --target sic_beam $(POWER_TARGET_sic_beam) --target sic_top $(POWER_TARGET_sic_top) -o $(2)

.PHONY: power-back-to-back power-back-to-back-fault power-bench $(addprefix power-run-,$(POWER_RUNS))
# The simulations run side by side, one thread each.
power-back-to-back:
	@$(MAKE) --no-print-directory -j $(NUM_CORES) $(POWER_SAIFS)
	@$(MAKE) --no-print-directory $(addprefix power-run-,$(POWER_RUNS))
	@$(call power_table,$(POWER_DIR),$(POWER_DIR)/power_table.txt)

# BENCH
# The partition's netlist stands in for its RTL, with zero-delay models of
# its cells written from their Liberty, and the cells that the RTL itself
# instantiates. The build skips the compiler's optimisation, as the bench
# fault runs do. Most of the netlist's names begin with an underscore, which
# the simulator leaves out of its activity file unless told to keep them.
POWER_RTL_CELLS = $(sort $(shell grep -ho '[A-Za-z0-9]*_ASAP7_75t_[RLS]*' $(RTL_FILES)))

$(POWER_BENCH)/bench.sum: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv) tests/power_dump.sv $(SRAM_MODEL) scripts/power_cells.py \
	    $(POWER_NETLIST_sic_beam) designs/sic_top.json,LANES=$(LANES) $(TYPICAL_CELL_LIBS))

$(POWER_BENCH)/obj/Vsic_top_tb: $(POWER_BENCH)/bench.sum
	@$(call power_inputs,$(POWER_NETLIST_sic_beam))
	@echo "power bench: building the RTL top with the routed partition"
	@python3 scripts/power_cells.py --liberty $(TYPICAL_CELL_LIBS) --netlists $(POWER_NETLIST_sic_beam) \
	    --also $(POWER_RTL_CELLS) --skip fakeram_256x64 -o $(POWER_BENCH)/cells.v
	@{ echo $(POWER_BENCH)/cells.v; echo $(SRAM_MODEL); \
	   python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	       designs/sic_top.json | grep -vx "rtl/sic_beam.sv"; \
	   echo $(POWER_NETLIST_sic_beam); echo tests/power_dump.sv; } > $(POWER_BENCH)/files.f
	@verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module sic_top_tb \
	    -DSIC_LANES=$(LANES) --timescale 1ns/1ps -Mdir $(POWER_BENCH)/obj -j $(NUM_CORES) \
	    --trace-saif --trace-underscore --trace-max-array 4096 --trace-max-width 4096 \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    -f $(POWER_BENCH)/files.f $(call run,$(POWER_BENCH)/build.log)

power-bench: $(POWER_BENCH)/obj/Vsic_top_tb

# A simulation passes with BENCH PASS as its last line, as the bench does.
$(POWER_SAIFS): $(POWER_BENCH)/%.saif: $(POWER_BENCH)/obj/Vsic_top_tb
	@echo "power bench: $(POWER_PLUSARGS_$*)"
	@$(POWER_BENCH)/obj/Vsic_top_tb $(POWER_PLUSARGS_$*) +power_file=$@ +period_ns=$(POWER_PERIOD_NS) \
	    > $(POWER_BENCH)/$*.log 2>&1 < /dev/null || { tail -20 $(POWER_BENCH)/$*.log; exit 1; }
	@if ! grep -v '^- ' $(POWER_BENCH)/$*.log | grep -v '^POWER' | tail -1 | grep -qx "BENCH PASS" \
	    || grep -q "BENCH FAIL" $(POWER_BENCH)/$*.log; then \
	    grep -m 5 "BENCH FAIL\|Assertion\|rror" $(POWER_BENCH)/$*.log; rm -f $@; exit 1; fi
	@grep "^sustained window\|^FIGURE\|^worst" $(POWER_BENCH)/$*.log || true

power-run-back_to_back: $(POWER_BENCH)/back_to_back_start.saif $(POWER_BENCH)/back_to_back_end.saif
power-run-workload: $(POWER_BENCH)/workload_run.saif

# ACTIVITY AND POWER
# One activity file for each partition instance and one for the top, then a
# session of the layout tool for each level, which reads its parasitics once
# and reports each activity file in turn.
$(addprefix power-run-,$(POWER_RUNS)): power-run-%:
	@$(call power_inputs,$(POWER_INPUTS))
	@mkdir -p $(POWER_DIR)/$*
	@$(call power_activity,$(POWER_WINDOW_$*),sic_beam,$(POWER_INSTANCES),$(POWER_DIR)/$*/sic_beam_%s.activity) \
	    $(call run,$(POWER_DIR)/$*/activity_sic_beam.log)
	@$(call power_activity,$(POWER_WINDOW_$*),sic_top,,$(POWER_DIR)/$*/sic_top.activity) \
	    $(call run,$(POWER_DIR)/$*/activity_sic_top.log)
	@cat $(POWER_DIR)/$*/activity_sic_beam.log $(POWER_DIR)/$*/activity_sic_top.log
	@$(call power_env,sic_beam,$(foreach instance,$(POWER_INSTANCES),$(POWER_DIR)/$*/sic_beam_$(instance).activity),$(foreach instance,$(POWER_INSTANCES),$(POWER_DIR)/$*/sic_beam_$(instance).power)) \
	$(LAYOUT) scripts/power.tcl $(call run,$(POWER_DIR)/$*/sic_beam.log)
	@grep "^power: sic_beam" $(POWER_DIR)/$*/sic_beam.log
	@$(call power_env,sic_top,$(POWER_DIR)/$*/sic_top.activity,$(POWER_DIR)/$*/sic_top.power) \
	$(LAYOUT) scripts/power.tcl $(call run,$(POWER_DIR)/$*/sic_top.log)
	@grep "^power: sic_top" $(POWER_DIR)/$*/sic_top.log

# FAULTS
# The activity must stop on a back-to-back file from which the SRAMs' clock
# pins are missing, and on a window of no length (the start run taken as its
# own end). The table must stop on a result without its clock group.
POWER_FAULT := $(POWER_DIR)/fault

power-back-to-back-fault:
	@$(call power_inputs,$(POWER_BENCH)/back_to_back_start.saif $(POWER_BENCH)/back_to_back_end.saif \
	    $(POWER_DIR)/back_to_back/sic_top.power)
	@rm -rf $(POWER_FAULT)
	@mkdir -p $(POWER_FAULT)/table/back_to_back $(POWER_FAULT)/table/workload
	@awk '/^ *\((INSTANCE|NET)/ { depth++ } /\(INSTANCE .*u_macro$$/ { macro = depth } \
	    !(macro && depth == macro + 1 && /^ *\(clk /) { print } /^ *\)$$/ { depth--; if (depth < macro) macro = 0 }' \
	    $(POWER_BENCH)/back_to_back_start.saif > $(POWER_FAULT)/no_sram_clock.saif
	@if [ $$(grep -c "^ *(clk " $(POWER_BENCH)/back_to_back_start.saif) -ne \
	    $$(( $$(grep -c "^ *(clk " $(POWER_FAULT)/no_sram_clock.saif) + 48 )) ]; then \
	    echo "FAIL  the 48 SRAM clock pins were not taken out"; exit 1; fi
	@if $(call power_activity,--start $(POWER_FAULT)/no_sram_clock.saif $(POWER_BENCH)/back_to_back_start.log \
	    --end $(POWER_BENCH)/back_to_back_end.saif $(POWER_BENCH)/back_to_back_end.log,sic_beam,u_beam_0,$(POWER_FAULT)/clock.activity) \
	    > $(POWER_FAULT)/clock.log 2>&1; then echo "FAIL  the activity passed a file without the SRAM clocks"; exit 1; fi
	@grep -m 1 "^FAIL  power activity: no activity for SRAM pin .*/clk" $(POWER_FAULT)/clock.log
	@if $(call power_activity,--start $(POWER_BENCH)/back_to_back_start.saif $(POWER_BENCH)/back_to_back_start.log \
	    --end $(POWER_BENCH)/back_to_back_start.saif $(POWER_BENCH)/back_to_back_start.log,sic_beam,u_beam_0,$(POWER_FAULT)/empty.activity) \
	    > $(POWER_FAULT)/empty.log 2>&1; then echo "FAIL  the activity passed a window of no length"; exit 1; fi
	@grep "^FAIL  power activity: the window .* has no length" $(POWER_FAULT)/empty.log
	@cp $(POWER_DIR)/back_to_back/*.power $(POWER_FAULT)/table/back_to_back/
	@cp $(POWER_DIR)/workload/*.power $(POWER_FAULT)/table/workload/
	@sed -i '/^clock /d' $(POWER_FAULT)/table/back_to_back/sic_beam_u_beam_2.power
	@if $(call power_table,$(POWER_FAULT)/table,$(POWER_FAULT)/table.txt) > $(POWER_FAULT)/table.log 2>&1; then \
	    echo "FAIL  the table passed a result without its clock group"; exit 1; fi
	@grep "^FAIL  power table: .*sic_beam_u_beam_2.power has no clock line" $(POWER_FAULT)/table.log
	@echo "PASS  the power run fails on missing SRAM clocks and a window of no length, the table on a missing figure"

# STATIC DROP UNDER TRAFFIC
# Each level's static drop at TT with every cell at the power that the timer
# gives it under the activity of a power run, for both runs above. The SRAMs
# stay at the full-access figure that the grid is sized for, and the top takes
# every partition at the highest total of the partition's six instances in the
# same run. The layouts and activity files are read as they stand, never made.
IR_TRAFFIC_DIR    := $(BUILD)/ir_traffic
IR_TRAFFIC_INPUTS := $(foreach level,sic_beam sic_top,$(BUILD)/$(level)/$(LAST_STAGE).odb \
                     $(BUILD)/$(level)/reports/$(LAST_STAGE).spef) $(ROUTED_VIEWS)/sic_beam_typical.lib $(VIEWS)/sic_beam.lef
IR_TRAFFIC_LABEL_workload     := workload
IR_TRAFFIC_LABEL_back_to_back := sustained

# $(call ir_traffic_cases,FOLDER,SUFFIX) names a file for each partition instance.
# $(call ir_traffic_env,LEVEL,RUN,ACTIVITY,RESULTS,PARTITION_RESULTS)
# $(call ir_traffic_summary,FOLDER,PARTITION_SHARE,BUDGET)
ir_traffic_cases   = $(foreach instance,$(POWER_INSTANCES),$(1)/sic_beam_$(instance).$(2))
ir_traffic_env     = $(call own_env,$(1),$(IR_CORNER)) TYPICAL_LIB_FILES="$(TYPICAL_CELL_LIBS) $(TYPICAL_MACRO_LIBS_$(1))" \
                     IR_SUPPLY_VOLTS=$(IR_SUPPLY_VOLTS) REPORT_DIR=$(IR_TRAFFIC_DIR)/$(2)/$(1) \
                     ACTIVITY="$(strip $(3))" IR_RESULT="$(strip $(4))" PARTITION_RESULT="$(strip $(5))"
ir_traffic_summary = python3 scripts/ir_traffic.py --stage $(LAST_STAGE) --instances $(POWER_INSTANCES) \
                     $(foreach run,workload back_to_back,--run $(IR_TRAFFIC_LABEL_$(run)) $(1)/$(run)) \
                     --share sic_beam $(2) --share sic_top $(IR_SHARE_sic_top) --budget $(3) \
                     --own sic_beam $(OWN_DIR)/ir_sic_beam.txt --own sic_top $(OWN_DIR)/ir_sic_top.txt \
                     --signoff sic_beam $(SIGNOFF_REPORT_sic_beam) --signoff sic_top $(SIGNOFF_REPORT_sic_top)

.PHONY: ir-traffic ir-traffic-fault $(addprefix ir-traffic-,$(POWER_RUNS))
ir-traffic: $(addprefix ir-traffic-,$(POWER_RUNS))
	@$(call ir_traffic_summary,$(IR_TRAFFIC_DIR),$(IR_SHARE_sic_beam),$(IR_BUDGET_PCT)) > $(IR_TRAFFIC_DIR)/summary.txt; \
	status=$$?; cat $(IR_TRAFFIC_DIR)/summary.txt; exit $$status

# The partition's six cases share one session, and the top follows with the
# partition's results of the same run.
$(addprefix ir-traffic-,$(POWER_RUNS)): ir-traffic-%:
	@$(call power_inputs,$(IR_TRAFFIC_INPUTS) $(call ir_traffic_cases,$(POWER_DIR)/$*,activity) $(POWER_DIR)/$*/sic_top.activity)
	@rm -rf $(IR_TRAFFIC_DIR)/$*
	@mkdir -p $(IR_TRAFFIC_DIR)/$*/sic_beam $(IR_TRAFFIC_DIR)/$*/sic_top
	@$(call ir_traffic_env,sic_beam,$*,$(call ir_traffic_cases,$(POWER_DIR)/$*,activity),$(call ir_traffic_cases,$(IR_TRAFFIC_DIR)/$*,txt)) \
	$(LAYOUT) scripts/ir_share.tcl $(call run,$(IR_TRAFFIC_DIR)/$*/sic_beam/ir.log)
	@grep "^ir:" $(IR_TRAFFIC_DIR)/$*/sic_beam/ir.log
	@$(call ir_traffic_env,sic_top,$*,$(POWER_DIR)/$*/sic_top.activity,$(IR_TRAFFIC_DIR)/$*/sic_top.txt,$(call ir_traffic_cases,$(IR_TRAFFIC_DIR)/$*,txt)) \
	$(LAYOUT) scripts/ir_share.tcl $(call run,$(IR_TRAFFIC_DIR)/$*/sic_top/ir.log)
	@grep "^ir:" $(IR_TRAFFIC_DIR)/$*/sic_top/ir.log

# The summary must fail with the partition's share at 0.01%, with 0.1% for
# both levels together, and on a top result without its VSS line. The
# partition's session must stop, before it writes a result, on an activity
# file with a pin that the layout lacks, on one with a line of three fields
# and on a missing one.
IR_TRAFFIC_FAULT := $(IR_TRAFFIC_DIR)/fault
IR_TRAFFIC_GOOD  := $(POWER_DIR)/back_to_back/sic_beam_u_beam_1.activity
ir_traffic_fault = $(call ir_traffic_env,sic_beam,fault,$(IR_TRAFFIC_FAULT)/$(1).activity,$(IR_TRAFFIC_FAULT)/$(1).txt) \
                   REPORT_DIR=$(IR_TRAFFIC_FAULT) $(LAYOUT) scripts/ir_share.tcl > $(IR_TRAFFIC_FAULT)/$(1).log 2>&1

ir-traffic-fault:
	@$(call power_inputs,$(IR_TRAFFIC_INPUTS) $(IR_TRAFFIC_GOOD) $(IR_TRAFFIC_DIR)/back_to_back/sic_top.txt)
	@rm -rf $(IR_TRAFFIC_FAULT)
	@mkdir -p $(IR_TRAFFIC_FAULT)/no_vss
	@if $(call ir_traffic_summary,$(IR_TRAFFIC_DIR),0.01,$(IR_BUDGET_PCT)) > $(IR_TRAFFIC_FAULT)/share.log 2>&1; then \
	    echo "FAIL  the IR summary passed a partition share of 0.01%"; exit 1; fi
	@grep "^FAIL  sic_beam VDD .* in sustained, over its 0.01% share" $(IR_TRAFFIC_FAULT)/share.log
	@if $(call ir_traffic_summary,$(IR_TRAFFIC_DIR),$(IR_SHARE_sic_beam),0.1) > $(IR_TRAFFIC_FAULT)/budget.log 2>&1; then \
	    echo "FAIL  the IR summary passed a budget of 0.1% for both levels"; exit 1; fi
	@grep "^FAIL  VDD .* for both levels together in sustained, over the 0.10% budget" $(IR_TRAFFIC_FAULT)/budget.log
	@cp -r $(IR_TRAFFIC_DIR)/workload $(IR_TRAFFIC_DIR)/back_to_back $(IR_TRAFFIC_FAULT)/no_vss/
	@sed -i '/^drop VSS/d' $(IR_TRAFFIC_FAULT)/no_vss/back_to_back/sic_top.txt
	@if $(call ir_traffic_summary,$(IR_TRAFFIC_FAULT)/no_vss,$(IR_SHARE_sic_beam),$(IR_BUDGET_PCT)) \
	    > $(IR_TRAFFIC_FAULT)/no_vss.log 2>&1; then echo "FAIL  the IR summary passed a result without VSS"; exit 1; fi
	@grep "^FAIL  ir traffic: .*/no_vss/back_to_back/sic_top.txt has no VSS drop" $(IR_TRAFFIC_FAULT)/no_vss.log
	@sed '0,/^pin /s|^pin \([^ ]*\)/[^/ ]* |pin \1/NO_SUCH_PIN |' $(IR_TRAFFIC_GOOD) > $(IR_TRAFFIC_FAULT)/unknown_pin.activity
	@if $(call ir_traffic_fault,unknown_pin); then echo "FAIL  the IR run passed an activity file with an unknown pin"; exit 1; fi
	@grep "ir: no pin .*/NO_SUCH_PIN in sic_beam" $(IR_TRAFFIC_FAULT)/unknown_pin.log
	@sed '2i pin g_bank_0 0.5' $(IR_TRAFFIC_GOOD) > $(IR_TRAFFIC_FAULT)/three_fields.activity
	@if $(call ir_traffic_fault,three_fields); then echo "FAIL  the IR run passed an activity line of three fields"; exit 1; fi
	@grep "ir: cannot read 'pin g_bank_0 0.5'" $(IR_TRAFFIC_FAULT)/three_fields.log
	@if $(call ir_traffic_fault,missing); then echo "FAIL  the IR run passed a missing activity file"; exit 1; fi
	@grep "ir: missing activity file $(IR_TRAFFIC_FAULT)/missing.activity" $(IR_TRAFFIC_FAULT)/missing.log
	@test ! -e $(IR_TRAFFIC_FAULT)/unknown_pin.txt -a ! -e $(IR_TRAFFIC_FAULT)/three_fields.txt -a ! -e $(IR_TRAFFIC_FAULT)/missing.txt
	@echo "PASS  the IR summary fails on a share of 0.01%, a budget of 0.1% and a missing rail, the drop run on an unknown pin, an unreadable line and a missing activity file"
