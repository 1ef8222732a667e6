# Verification and CI targets of the fea block

SIGNOFF_OUT ?= build/signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench function fourstate fourstate-fails ci ci-function

# Run the testbench through signoff, on the RTL
bench:
	signoff run signoff/fea.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/bench

# Run the bench, then the mutants, as CI does
function ci-function:
	signoff run signoff/fea.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/function

# Check the control outputs for unknowns after reset (Icarus)
fourstate:
	tests/fourstate/run.sh

# Show the four-state check failing on a copy whose core reset never acts
fourstate-fails:
	@if tests/fourstate/run.sh broken > build/fourstate_broken.log 2>&1; then \
	  echo "four-state check passed a design without its core reset"; exit 1; fi
	@grep "^FOURSTATE FAIL" build/fourstate_broken.log
	@echo "four-state check rejected the broken copy, as it must"

ci: ci-function ci-flow early floorplan-check floorplan-check-fails fence-check-fails fourstate fourstate-fails \
    port-slew-config port-slew-edges-fails eco-config flush-edge-ci hold-recovery-ci trace-drop trace-drop-fails fifo-proof fifo-proof-fails
	@echo "ci: every check passed"

# ---------------------------------------------------------------------------
# Scan shift, clock trees, capture skew and layout figures

LAYOUT_STAGE ?= 6_final
DB ?= $(BUILD)/6_final.odb

.PHONY: scan-shift clock-report capture-skew capture-table layout-report scan-shift-fails \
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
