# Verification and CI targets of the fea block

SIGNOFF_OUT ?= build/signoff
FUNCTION_CHECKS ?= lock,design,bench,mutants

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

ci: ci-function ci-flow early floorplan-check floorplan-check-fails fourstate fourstate-fails
	@echo "ci: every check passed"
