# Flag FIFO reset sweep

FIFO_RTL ?= rtl
FIFO_RESETS := build/fifo_resets
FIFO_FIRST_FORM := $(FIFO_RESETS)/first_form

.PHONY: fifo-resets fifo-resets-fails

# Sweep the resets on the FIFO of rtl/, or of FIFO_RTL
fifo-resets:
	FIFO_RTL=$(FIFO_RTL) tests/fifo_resets/run.sh

# Show the sweep rejecting the earlier form of the fix, whose write pointer
# is zeroed without waiting for wr_hold_q. Only stale words count as the
# expected failure, so a compile fault fails the target.
fifo-resets-fails:
	rm -rf $(FIFO_FIRST_FORM)
	mkdir -p $(FIFO_FIRST_FORM)
	cp -r rtl $(FIFO_FIRST_FORM)/rtl
	patch -p1 -d $(FIFO_FIRST_FORM) < tests/cases/flush_edge_first_form.patch
	@if FIFO_RTL=$(FIFO_FIRST_FORM)/rtl FIFO_OUT=$(FIFO_FIRST_FORM)/sweep tests/fifo_resets/run.sh \
	    > $(FIFO_FIRST_FORM)/sweep.log 2>&1; then \
	  tail -1 $(FIFO_FIRST_FORM)/sweep.log; \
	  echo "fifo reset sweep passed the earlier form of the fix"; exit 1; fi
	@sed -n '/^mode /,/^$$/p' $(FIFO_FIRST_FORM)/sweep.log
	@grep -E "^FIFO RESETS FAIL .*stale words in [1-9]" \
	  $(FIFO_FIRST_FORM)/sweep.log || { tail -5 $(FIFO_FIRST_FORM)/sweep.log; exit 1; }
	@echo "fifo reset sweep rejected the earlier form of the fix with stale words, as it must"
