# Verification and CI targets of the fea block

SIGNOFF_OUT ?= build/signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench function fourstate fourstate-fails ci ci-function

# Run the testbench through signoff, on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/bench

# Run the bench, then the mutants, as CI does
function ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/function

# Check the control outputs for unknowns after reset (Icarus)
fourstate:
	tests/fourstate/run.sh

# Show the four-state check failing on a copy whose core reset never acts
fourstate-fails:
	@if tests/fourstate/run.sh broken > build/fourstate_broken.log 2>&1; then \
	  echo "four-state check passed a design without its core reset"; exit 1; fi
	@grep "^FOURSTATE FAIL" build/fourstate_broken.log
	@echo "four-state check rejected the broken copy, as it must"

ci: ci-function ci-flow early floorplan-check floorplan-check-fails fence-check-fails tap-check-fails outline-check-fails utilization-check-fails fourstate fourstate-fails \
    port-edges-fails census-fails fifo-resets fifo-resets-fails ci-sync-jitter sync-jitter-fails \
    defect-tests-fails trace-drop trace-drop-fails fifo-proof fifo-proof-fails
	@echo "ci: every check passed"

# A short lateness run of every bench test
ci-sync-jitter:
	$(MAKE) --no-print-directory sync-jitter SEEDS=2 FLUSH_SEEDS=1

# ---------------------------------------------------------------------------
# Scan shift, clock trees, capture skew and layout figures

LAYOUT_STAGE ?= 6_final
DB ?= $(BUILD)/6_final.odb

.PHONY: scan-shift clock-report capture-skew capture-table layout-report port-reference scan-shift-fails \
        clock-report-fails capture-skew-fails layout-report-fails

scan-shift: $(BUILD)/$(LAYOUT_STAGE).odb
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/scan_shift.sh $<

clock-report: $(DB)
	DB=$< $(CHECK) scripts/clock_report.tcl

capture-skew: $(DB)
	DB=$< $(CHECK) scripts/capture_skew.tcl

# Write the lane table of doc/capture_table.rst, naming the database's run
CAPTURE_TABLE ?= doc/capture_table.rst
capture-table: $(DB)
	@test -n "$(RUN)" || { echo "capture-table: name the run of $<, as in RUN=r14"; exit 1; }
	DB=$< RUN="$(RUN)" TABLE=$(CAPTURE_TABLE) $(CHECK) scripts/capture_skew.tcl

layout-report: $(DB)
	DB=$< $(CHECK) scripts/layout_report.tcl

# Output port edges into the constraints' 10 fF, flat on the extracted
# wires at each corner, and in each corner's Liberty model
EDGE_CORNERS := SS TT FF
port-edges: $(DB)
	@mkdir -p $(BUILD)/logs
	@for corner in $(EDGE_CORNERS); do \
	  { DB=$(DB) CORNER=$$corner $(CHECK) eco/port_slew/measure.tcl > $(BUILD)/logs/edges_$$corner.log 2>&1; \
	    echo $$? > $(BUILD)/logs/edges_$$corner.rc; } & \
	done; wait
	@for corner in $(EDGE_CORNERS); do \
	  grep -E "^\[stage\]" $(BUILD)/logs/edges_$$corner.log; \
	  test "$$(cat $(BUILD)/logs/edges_$$corner.rc)" = 0 || { echo "FAIL: edges at $$corner"; tail -5 $(BUILD)/logs/edges_$$corner.log; exit 1; }; \
	done

port-edges-models: $(foreach corner,$(EDGE_CORNERS),$(BUILD)/views/fea_$(corner).lib)
	@for corner in $(EDGE_CORNERS); do \
	  eco/port_slew/lib_edges.py $(BUILD)/views/fea_$$corner.lib || exit 1; \
	done

# Hold at the feedthrough inputs with the port budgets' reference
# register chosen before and after the extracted wires
port-reference: $(DB)
	@mkdir -p $(BUILD)/logs
	@DB=$(DB) $(CHECK) -log $(BUILD)/logs/port_reference.log scripts/port_reference.tcl \
	  > $(BUILD)/logs/port_reference.out 2>&1 || { tail -20 $(BUILD)/logs/port_reference.out; exit 1; }
	@grep -E "^\[stage\]" $(BUILD)/logs/port_reference.log

# How late the test inputs settle at SS
settle: $(DB)
	@mkdir -p $(BUILD)/logs
	@DB=$(DB) $(CHECK) -log $(BUILD)/logs/settle.log eco/settle.tcl > $(BUILD)/logs/settle.out 2>&1 || \
	  { tail -20 $(BUILD)/logs/settle.out; exit 1; }
	@grep -E "^\[stage\]" $(BUILD)/logs/settle.log

# The chains as the database holds them, for the tester: a scan DEF
scan-def: $(DB)
	@mkdir -p $(BUILD)/views $(BUILD)/logs
	@DB=$(DB) OUT=$(BUILD)/views/fea_scan.def $(CHECK) -log $(BUILD)/logs/scan_def.log \
	  eco/hold_recovery/chains.tcl > $(BUILD)/logs/scan_def.out 2>&1 || \
	  { tail -20 $(BUILD)/logs/scan_def.out; exit 1; }
	@grep -E "^\[stage\]" $(BUILD)/logs/scan_def.log

# Hold cells by the path that they pad, timed at FF on the sign-off run's
# parasitics
hold-census: $(DB)
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@spef=$(BUILD)/signoff/parasitics/FF.spef; \
	[ -f $$spef ] || { echo "census: no sign-off parasitics $$spef; run the sign-off first"; exit 1; }; \
	DB=$(DB) SPEF=$$spef OUT=$(BUILD)/reports/census.tsv $(CHECK) -log $(BUILD)/logs/census.log \
	  eco/hold_recovery/census.tcl > $(BUILD)/logs/census.out 2>&1 || { tail -20 $(BUILD)/logs/census.out; exit 1; }
	eco/hold_recovery/census_table.py $(BUILD)/reports/census.tsv

# Show the Liberty edge reader failing on a model without transition
# tables, and the census table's reader on a line it cannot parse
port-edges-fails:
	@if eco/port_slew/lib_edges.py tests/cases/lib_no_transition.lib > /dev/null 2>&1; then \
	  echo "the edge reader passed a model without transition tables"; exit 1; fi
	@eco/port_slew/lib_edges.py tests/cases/lib_no_transition.lib 2>&1 | grep "^FAIL: no output transition table"
	@echo "the edge reader rejected the model without transition tables, as it must"

census-fails:
	@mkdir -p build
	@if eco/hold_recovery/census_table.py tests/cases/census_bad_line.tsv > build/census_bad_line.log 2>&1; then \
	  echo "census table read a line that it cannot parse"; exit 1; fi
	@grep "^FAIL: unreadable census line" build/census_bad_line.log
	@echo "census table rejected the unreadable line, as it must"

# Show each of them rejecting its bad input
scan-shift-fails: $(BUILD)/4_cts.odb
	@mkdir -p build/reports
	@if scripts/scan_shift.sh $< tests/cases/scan_open_si.tcl > build/reports/scan_shift_fails.log 2>&1; then \
	  echo "scan shift passed an open scan input"; exit 1; fi
	@grep -E "FAIL: chain [0-9]+ broken|never reaches" build/reports/scan_shift_fails.log
	@echo "scan shift rejected the open scan input, as it must"

clock-report-fails: $(DB)
	@mkdir -p $(BUILD)/reports
	@if CASE=tests/cases/clock_late_capture_flop.tcl DB=$< $(CHECK) scripts/clock_report.tcl \
	    > $(BUILD)/reports/clock_report_fails.log 2>&1; then \
	  echo "clock report passed a late capture flop"; exit 1; fi
	@grep "^FAIL: rxclk_a skew .* at SS" $(BUILD)/reports/clock_report_fails.log
	@grep "^FAIL: rxclk_a capture insertion .* at SS" $(BUILD)/reports/clock_report_fails.log
	@echo "clock report rejected the late capture flop, as it must"

capture-skew-fails: $(DB)
	@mkdir -p $(BUILD)/reports
	@if CASE=tests/cases/capture_slow_bit.tcl DB=$< $(CHECK) scripts/capture_skew.tcl \
	    > $(BUILD)/reports/capture_skew_fails.log 2>&1; then \
	  echo "capture skew passed a slow bit"; exit 1; fi
	@grep "^FAIL: lane A2 spread" $(BUILD)/reports/capture_skew_fails.log
	@echo "capture skew rejected the slow bit, as it must"

layout-report-fails: $(DB)
	@mkdir -p $(BUILD)/reports
	@if CASE=tests/cases/layout_many_slvt.tcl DB=$< $(CHECK) scripts/layout_report.tcl \
	    > $(BUILD)/reports/layout_report_fails.log 2>&1; then \
	  echo "layout report passed cells swapped to SLVT"; exit 1; fi
	@grep "^FAIL: SLVT share" $(BUILD)/reports/layout_report_fails.log
	@echo "layout report rejected the cells swapped to SLVT, as it must"
include tests/sync_jitter/sync_jitter.mk

# Show dead_lane failing on a checker that locks from the all-zero state,
# and core_stop_join on a tally that ignores the loss mark. Only the
# expected error lines count, so a compile fault fails the target.
DEFECT_OUT := build/defect_fails
DEFECT_RUN = PLUSARGS=+sync_late_off FLUSH_SEEDS=0 SEEDS=1 JOBS=2 tests/sync_jitter/run.sh

defect-tests-fails:
	@rm -rf $(DEFECT_OUT)
	@for case in zero_state_lock:dead_lane loss_mark_ignored:core_stop_join; do \
	  patch=$${case%%:*}; test=$${case##*:}; copy=$(DEFECT_OUT)/$$patch; \
	  mkdir -p $$copy && cp -r rtl $$copy/rtl && patch -s -p1 -d $$copy < tests/cases/$$patch.patch || exit 1; \
	  if SYNC_RTL=$$copy/rtl TESTS=$$test SYNC_OUT=$$copy/runs $(DEFECT_RUN) > $$copy/run.log 2>&1; then \
	    echo "DEFECT TESTS FAILS FAIL: test=$$test passed on tests/cases/$$patch.patch"; exit 1; fi; \
	  line=$$(grep -h -m1 -E "ERROR: flow [01] pair [0-9]+: tallied, but" $$copy/runs/runs/*.log 2>/dev/null | head -1); \
	  [ -n "$$line" ] || { tail -5 $$copy/run.log; echo "DEFECT TESTS FAILS FAIL: test=$$test failed on $$patch without a tallied-pair error"; exit 1; }; \
	  echo "test=$$test on $$patch: $$line"; \
	done
	@echo "DEFECT TESTS FAILS PASS: each test rejected its defect"
