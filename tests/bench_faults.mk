# BENCH FAULT RUNS
# Each fault of tests/faults/ is planted in a copy of the sources, whose bench
# is built as the sign-off bench is, and the run that BENCH_FAULT_RUN_NAME
# names must fail with the text of BENCH_FAULT_SAYS_NAME on a failure line.
# The fault builds skip the compiler's optimisation, which takes a build from
# 10 to 25 minutes to about 3 here, and the runs stay short.
BENCH_FAULT_DIR    := $(BUILD)/bench_faults
BENCH_FAULT_COPIED := rtl tb model tests designs
BENCH_FAULTS       := settling_zero hold_always write_on_read decode_low_bits empty_check_cleared param_for_disabled \
                      packet_mask_live hold_after_zero_write hold_short term_clipped stale_floor \
                      estimate_count_ignored cancel_count_ignored drain_count_ignored cancel_count_at_head
BENCH_DISABLE_RUN  := +test=registers +seed=7 +also=beam_disable

BENCH_FAULT_RUN_settling_zero          := $(BENCH_DISABLE_RUN)
BENCH_FAULT_SAYS_settling_zero         := LAST_TAG outcome 0, expected 2
BENCH_FAULT_RUN_hold_always            := $(BENCH_DISABLE_RUN)
BENCH_FAULT_SAYS_hold_always           := 9 with no write
BENCH_FAULT_RUN_write_on_read          := $(BENCH_DISABLE_RUN)
BENCH_FAULT_SAYS_write_on_read         := not the old value
BENCH_FAULT_RUN_decode_low_bits        := $(BENCH_DISABLE_RUN)
BENCH_FAULT_SAYS_decode_low_bits       := unmapped 830 with BEAM_DISABLE 2A
BENCH_FAULT_RUN_empty_check_cleared    := $(BENCH_DISABLE_RUN)
BENCH_FAULT_SAYS_empty_check_cleared   := LAST_TAG outcome -1, expected 0
BENCH_FAULT_RUN_param_for_disabled     := +test=exact
BENCH_FAULT_SAYS_param_for_disabled    := BEAM_PARAM 2 (048) reads
BENCH_FAULT_RUN_packet_mask_live       := +test=exact
BENCH_FAULT_SAYS_packet_mask_live      := exact_disable.hex packet 1: FINE_STEP (02c) reads
BENCH_FAULT_RUN_hold_after_zero_write  := $(BENCH_DISABLE_RUN)
BENCH_FAULT_SAYS_hold_after_zero_write := from 00000000 to 00000000, start without the write 4 edges after it: started
BENCH_FAULT_RUN_hold_short             := $(BENCH_DISABLE_RUN)
BENCH_FAULT_SAYS_hold_short            := so the packet ran in beam 2 before its window was committed
BENCH_FAULT_RUN_term_clipped           := +test=exact
BENCH_FAULT_SAYS_term_clipped          := exact_term.hex: beam 5: 31 of 168 residuals differ from the model
BENCH_FAULT_RUN_stale_floor            := +test=descriptors +seed=3
BENCH_FAULT_SAYS_stale_floor           := C - w0 = 1016, limit 1015 at 4 lanes: LAST_TAG outcome 0, expected 1
BENCH_FAULT_RUN_estimate_count_ignored := +test=replica_errors +seed=6
BENCH_FAULT_SAYS_estimate_count_ignored := 5 extra beats in the estimate stream of tag 33: the streams of tag 40 not taken
BENCH_FAULT_RUN_cancel_count_ignored   := +test=replica_errors +seed=6
BENCH_FAULT_SAYS_cancel_count_ignored  := lost rep_last in the cancel stream of tag 60: tag 61 gave LAST_TAG outcome 0, expected 3
BENCH_FAULT_RUN_drain_count_ignored    := +test=replica_errors +seed=6
BENCH_FAULT_SAYS_drain_count_ignored   := stale tag 70, lost rep_last in its cancel stream: tag 72 gave LAST_TAG outcome 3, expected 0
BENCH_FAULT_RUN_cancel_count_at_head   := +test=replica_errors +seed=6
BENCH_FAULT_SAYS_cancel_count_at_head  := tag 111 with an empty mask at the head: tag 113 gave LAST_TAG outcome 3, expected 0

.PHONY: bench-faults bench-cases bench-cases-fault
bench-faults: $(addprefix bench-fault-,$(BENCH_FAULTS))

bench-fault-%: FORCE
	@if [ -z "$(BENCH_FAULT_SAYS_$*)" ]; then echo "FAIL  the fault $* has no message"; exit 1; fi
	@rm -rf $(BENCH_FAULT_DIR)/$*
	@mkdir -p $(BENCH_FAULT_DIR)/$*/src
	@cp -r $(BENCH_FAULT_COPIED) $(BENCH_FAULT_DIR)/$*/src/
	@patch -p1 -s -d $(BENCH_FAULT_DIR)/$*/src < tests/faults/$*.patch || { echo "FAIL  tests/faults/$*.patch does not apply"; exit 1; }
	@if diff -rq rtl $(BENCH_FAULT_DIR)/$*/src/rtl > /dev/null; then echo "FAIL  tests/faults/$*.patch changes nothing in rtl/"; exit 1; fi
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    designs/sic_top.json | sed 's#^#$(abspath $(BENCH_FAULT_DIR))/$*/src/#' > $(BENCH_FAULT_DIR)/$*/files.f
	@echo "bench fault $*: building"
	@verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module sic_top_tb \
	    -DSIC_LANES=4 --timescale 1ns/1ps -Mdir $(BENCH_FAULT_DIR)/$*/obj -j $(NUM_CORES) \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SRAM_MODEL) -f $(BENCH_FAULT_DIR)/$*/files.f \
	    $(call run,$(BENCH_FAULT_DIR)/$*/build.log)
	@cd $(BENCH_FAULT_DIR)/$*/src && ../obj/Vsic_top_tb $(BENCH_FAULT_RUN_$*) +period_ns=0.7407 > ../run.log 2>&1 < /dev/null; \
	if grep -v '^- ' ../run.log | tail -1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" ../run.log; then \
	    echo "FAIL  the bench passed the fault $*"; exit 1; fi
	@grep "BENCH FAIL" $(BENCH_FAULT_DIR)/$*/run.log | grep -m 1 -F "$(BENCH_FAULT_SAYS_$*)" || \
	    { echo "FAIL  the fault $* failed without its message"; exit 1; }
	@echo "PASS  the bench fails on the fault $*"

# EXACT CASES WRITTEN BY THE MODEL
# tests/cases/exact_disable.hex and exact_term.hex are written by
# model/write_exact_case.py. The target writes them again and holds the
# committed files equal to them.
BENCH_CASE      := tests/cases/exact_disable.hex
BENCH_TERM_CASE := tests/cases/exact_term.hex

bench-cases:
	@mkdir -p $(BENCH_FAULT_DIR)
	@cd model && python3 write_exact_case.py --case disable --seed 23 --out $(abspath $(BENCH_FAULT_DIR))/exact_disable.hex > /dev/null
	@cmp $(BENCH_FAULT_DIR)/exact_disable.hex $(BENCH_CASE) || { echo "FAIL  $(BENCH_CASE) differs from its generator's output"; exit 1; }
	@echo "PASS  $(BENCH_CASE) equals its generator's output"
	@cd model && python3 write_exact_case.py --case term --seed 24 --out $(abspath $(BENCH_FAULT_DIR))/exact_term.hex > /dev/null
	@cmp $(BENCH_FAULT_DIR)/exact_term.hex $(BENCH_TERM_CASE) || { echo "FAIL  $(BENCH_TERM_CASE) differs from its generator's output"; exit 1; }
	@echo "PASS  $(BENCH_TERM_CASE) equals its generator's output"

# The case check must fail on a copy of either case with one word changed.
bench-cases-fault: bench-cases
	@sed '10s/^\(.\)./\10/' $(BENCH_CASE) > $(BENCH_FAULT_DIR)/exact_disable_changed.hex
	@sed '10s/^\(.\)./\10/' $(BENCH_TERM_CASE) > $(BENCH_FAULT_DIR)/exact_term_changed.hex
	@if cmp -s $(BENCH_FAULT_DIR)/exact_disable_changed.hex $(BENCH_CASE) \
	    || cmp -s $(BENCH_FAULT_DIR)/exact_term_changed.hex $(BENCH_TERM_CASE); then echo "FAIL  a case was not changed"; exit 1; fi
	@if $(MAKE) --no-print-directory bench-cases BENCH_CASE=$(BENCH_FAULT_DIR)/exact_disable_changed.hex \
	    > $(BENCH_FAULT_DIR)/cases.log 2>&1; then echo "FAIL  the case check passed a changed case"; exit 1; fi
	@grep "^FAIL  .* differs from its generator's output" $(BENCH_FAULT_DIR)/cases.log
	@if $(MAKE) --no-print-directory bench-cases BENCH_TERM_CASE=$(BENCH_FAULT_DIR)/exact_term_changed.hex \
	    > $(BENCH_FAULT_DIR)/cases_term.log 2>&1; then echo "FAIL  the case check passed a changed case"; exit 1; fi
	@grep "^FAIL  .* differs from its generator's output" $(BENCH_FAULT_DIR)/cases_term.log
	@echo "PASS  the case check fails on a changed case"
