# Synchronizer lateness runs of the testbench

SYNC_RTL ?= rtl
SYNC_TB ?= tb
SEEDS ?= 20
TESTS ?=
JOBS ?= 4

.PHONY: sync-jitter sync-jitter-fails

sync-jitter:
	SYNC_RTL=$(SYNC_RTL) SYNC_TB=$(SYNC_TB) SEEDS="$(SEEDS)" TESTS="$(TESTS)" JOBS=$(JOBS) tests/sync_jitter/run.sh

# Release 1.3's flag FIFO gets the flush edge wrong when a quad reset acts six or seven words after the last
# word of a pair, so the sweep must reject a copy of rtl/ with that FIFO put back. Only those failures count as a
# pass here.
SYNC_FAILS_OUT = build/sync_jitter_fails
SYNC_FAILS_RTL = $(SYNC_FAILS_OUT)/rtl
SYNC_FAILS_LINES = 'flush_edge,quad=[01],offset=[67],.* FAIL .*(tallied, but the only matching pair was not locked throughout or lost words|the pair ending 7 words before the reset is not tallied)'

sync-jitter-fails:
	rm -rf $(SYNC_FAILS_RTL)
	mkdir -p $(SYNC_FAILS_OUT)
	cp -r rtl $(SYNC_FAILS_RTL)
	patch -s -p1 -d $(SYNC_FAILS_OUT) < tests/cases/flag_fifo_release13.patch
	@if SYNC_RTL=$(SYNC_FAILS_RTL) SYNC_TB=$(SYNC_TB) SEEDS=0 FLUSH_SEEDS=2 JOBS=$(JOBS) SYNC_OUT=$(SYNC_FAILS_OUT) \
	    tests/sync_jitter/run.sh; then \
	  echo "SYNC JITTER FAILS FAIL: the flush-edge sweep accepted release 1.3's FIFO in $(SYNC_FAILS_RTL)"; exit 1; \
	fi
	@count=$$(grep -c -E $(SYNC_FAILS_LINES) $(SYNC_FAILS_OUT)/summary.txt); \
	if [ "$$count" -eq 0 ]; then \
	  echo "SYNC JITTER FAILS FAIL: the sweep failed on $(SYNC_FAILS_RTL), but not with a flush-edge failure at offset 6 or 7"; \
	  exit 1; \
	fi; \
	echo "SYNC JITTER FAILS PASS: the script rejected release 1.3's FIFO in $(SYNC_FAILS_RTL) ($$count flush-edge failures at offsets 6 and 7)"
