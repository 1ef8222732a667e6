# Trace records dropped at a close

TRACE_DROP_OUT ?= build/trace_drop
TRACE_DROP_SEEDS ?= 200
TRACE_DROP_FAULT_SEEDS ?= 35 38 66 88 171
TRACE_DROP_JOBS ?= 4
TRACE_DROP_FAULT := $(TRACE_DROP_OUT)/uncounted
TRACE_DROP_RUN = PLUSARGS=+sync_late_off TESTS=core_stop FLUSH_SEEDS=0 JOBS=$(TRACE_DROP_JOBS) tests/sync_jitter/run.sh

.PHONY: trace-drop trace-drop-fails

# Stop the core clock over many seeds. The drops that the bench accepted are listed, and a sweep with none of them
# in the core_stop test fails, since it would not have tried the rule. The core_stop run goes on with the join
# test after every domain is reset, which drops at a close in every seed, so its drops are counted apart.
trace-drop:
	@echo "trace-drop: core_stop at seeds 1 to $(TRACE_DROP_SEEDS) on rtl"
	@SYNC_RTL=rtl SEEDS=$(TRACE_DROP_SEEDS) SYNC_OUT=$(TRACE_DROP_OUT)/rtl $(TRACE_DROP_RUN)
	@drops=0; joined=0; \
	for log in $(TRACE_DROP_OUT)/rtl/runs/*.log; do \
	  grep -q "every domain in reset" $$log || { echo "TRACE DROP FAIL: $$log never reached the join test"; exit 1; }; \
	  first=$$(sed '/every domain in reset/,$$d' $$log | grep -c "dropped at the close"); \
	  second=$$(sed -n '/every domain in reset/,$$p' $$log | grep -c "dropped at the close"); \
	  sed '/every domain in reset/,$$d' $$log | grep "dropped at the close" | sed "s#^#  $$(basename $$log .log) #"; \
	  drops=$$((drops + first)); joined=$$((joined + second)); \
	done; \
	if [ "$$drops" -eq 0 ]; then echo "TRACE DROP FAIL: no seed dropped records at a close in core_stop on rtl"; exit 1; fi; \
	echo "trace-drop: $$drops drops at a close counted in core_stop, $$joined in the join test that follows it"; \
	echo "TRACE DROP PASS: every core_stop run passed"

# Show the bench failing on a trace that drops the record in its write stage without counting it. Only the DROPPED
# mismatch counts as the expected failure, so a compile fault or any other error fails the target.
trace-drop-fails:
	rm -rf $(TRACE_DROP_FAULT)
	mkdir -p $(TRACE_DROP_FAULT)
	cp -r rtl $(TRACE_DROP_FAULT)/rtl
	patch -p1 -d $(TRACE_DROP_FAULT) < tests/cases/trace_uncounted_drop.patch
	@if SYNC_RTL=$(TRACE_DROP_FAULT)/rtl SEEDS="$(TRACE_DROP_FAULT_SEEDS)" SYNC_OUT=$(TRACE_DROP_FAULT)/runs \
	    $(TRACE_DROP_RUN); then \
	  echo "TRACE DROP FAILS FAIL: the bench passed a trace that drops records without counting them"; exit 1; \
	fi
	@summary=$(TRACE_DROP_FAULT)/runs/summary.tsv; \
	[ -f $$summary ] || { echo "TRACE DROP FAILS FAIL: the runs left no summary"; exit 1; }; \
	failed=$$(awk -F'\t' 'NR > 1 && $$3 != "PASS"' $$summary | wc -l); \
	counted=$$(awk -F'\t' 'NR > 1 && $$3 == "FAIL" && $$4 ~ /ERROR: DROPPED reads [0-9]+, expected [0-9]+/' $$summary | wc -l); \
	awk -F'\t' 'NR > 1 { printf "  seed %-4s %-4s %s\n", $$2, $$3, $$4 }' $$summary; \
	if [ "$$counted" -eq 0 ] || [ "$$counted" -ne "$$failed" ]; then \
	  echo "TRACE DROP FAILS FAIL: $$failed runs failed, $$counted of them on the DROPPED count"; exit 1; \
	fi; \
	echo "TRACE DROP FAILS PASS: the bench rejected the uncounted drop in $$counted runs, on the DROPPED count"
