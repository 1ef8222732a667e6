# Hold recovery ECO on release 1.4 (release 1.5)
#
# The scan chains are ordered again by clock leaf on release 1.4's final
# database, the hold cells that the new order leaves without a load are
# removed, and hold is repaired on the step's extracted wires. Only the
# changed nets are routed again. The function is release 1.4's, so the
# step's reference is release 1.4's patched copy.

HOLD_BUILD := build/eco/hold_recovery
HOLD_FINAL := $(HOLD_BUILD)/final
HOLD_COMMON := $(ECO_COMMON) eco/hold_recovery/constraints.tcl

.PHONY: eco-hold-recovery hold-recovery-views hold-recovery-settle hold-recovery-chains hold-recovery-census \
        hold-recovery-margin signoff-hold-recovery hold-recovery-ci

ifeq ($(filter $(BUILD),$(ECO_FOLDERS) $(FLUSH_FINAL) $(HOLD_FINAL)),)

$(HOLD_BUILD)/1_restitch.stamp: eco/hold_recovery/restitch.tcl $(HOLD_COMMON) $(FLUSH_FINAL)/6_final.odb FORCE
	$(stamp)

$(HOLD_BUILD)/1_restitch.odb: $(HOLD_BUILD)/1_restitch.stamp
	$(call eco_step,$(HOLD_BUILD),eco/hold_recovery/restitch.tcl,hold_restitch,$(FLUSH_FINAL))

$(HOLD_BUILD)/1_restitch_routed.stamp: eco/hold_recovery/route_restitch.tcl $(HOLD_COMMON) \
                                       $(HOLD_BUILD)/1_restitch.odb FORCE
	$(stamp)

$(HOLD_BUILD)/1_restitch_routed.odb: $(HOLD_BUILD)/1_restitch_routed.stamp
	$(call eco_step,$(HOLD_BUILD),eco/hold_recovery/route_restitch.tcl,hold_route_restitch,$(FLUSH_FINAL))

$(HOLD_BUILD)/2_repair.stamp: eco/hold_recovery/repair.tcl $(HOLD_COMMON) $(HOLD_BUILD)/1_restitch_routed.odb FORCE
	$(stamp)

$(HOLD_BUILD)/2_repair.odb: $(HOLD_BUILD)/2_repair.stamp
	$(call eco_step,$(HOLD_BUILD),eco/hold_recovery/repair.tcl,hold_repair,$(FLUSH_FINAL))

$(HOLD_BUILD)/2_repair_routed.stamp: eco/hold_recovery/route_repair.tcl $(HOLD_COMMON) $(HOLD_BUILD)/2_repair.odb FORCE
	$(stamp)

$(HOLD_BUILD)/2_repair_routed.odb: $(HOLD_BUILD)/2_repair_routed.stamp
	$(call eco_step,$(HOLD_BUILD),eco/hold_recovery/route_repair.tcl,hold_route_repair,$(FLUSH_FINAL))

$(HOLD_FINAL)/6_final.stamp: eco/hold_recovery/finish.tcl eco/port_slew/edges.tcl $(HOLD_COMMON) \
                             $(HOLD_BUILD)/2_repair_routed.odb FORCE
	$(stamp)

$(HOLD_FINAL)/6_final.odb: $(HOLD_FINAL)/6_final.stamp
	$(call eco_step,$(HOLD_BUILD),eco/hold_recovery/finish.tcl,hold_finish,$(FLUSH_FINAL))

# The inner make takes the database as old, so remove an earlier GDS first.
$(HOLD_FINAL)/6_final.gds: $(HOLD_FINAL)/6_final.odb
	@mkdir -p $(HOLD_FINAL)/logs
	rm -f $@
	$(MAKE) --no-print-directory BUILD=$(HOLD_FINAL) -o $(HOLD_FINAL)/6_final.odb $@

eco-hold-recovery: $(HOLD_FINAL)/6_final.gds

# How late the test inputs settle at SS
hold-recovery-settle: $(HOLD_FINAL)/6_final.odb
	@mkdir -p $(HOLD_FINAL)/logs
	@DB=$< $(CHECK) -log $(HOLD_FINAL)/logs/settle.log eco/settle.tcl > $(HOLD_FINAL)/logs/settle.out 2>&1 || \
	  { tail -20 $(HOLD_FINAL)/logs/settle.out; exit 1; }
	@grep -E "^\[stage\]" $(HOLD_FINAL)/logs/settle.log

# The chains as the database holds them, for the tester: a scan DEF
hold-recovery-chains: $(HOLD_FINAL)/6_final.odb
	@mkdir -p $(HOLD_FINAL)/views $(HOLD_FINAL)/logs
	@DB=$< OUT=$(HOLD_FINAL)/views/fea_scan.def $(CHECK) -log $(HOLD_FINAL)/logs/chains.log \
	  eco/hold_recovery/chains.tcl > $(HOLD_FINAL)/logs/chains.out 2>&1 || \
	  { tail -20 $(HOLD_FINAL)/logs/chains.out; exit 1; }
	@grep -E "^\[stage\]" $(HOLD_FINAL)/logs/chains.log

# Hand-off views of release 1.5, checked against its database, and its
# LEF against release 1.1's
HOLD_CAPTURE_TABLE := doc/capture_table_hold_recovery.rst
hold-recovery-views: $(HOLD_FINAL)/6_final.gds
	@if [ -n "$$(find $(HOLD_FINAL)/views -maxdepth 1 -name 'fea*' ! -newer $(HOLD_FINAL)/6_final.odb 2>/dev/null)" ]; then \
	  echo "views older than the database: removed"; rm -rf $(HOLD_FINAL)/views; fi
	$(MAKE) --no-print-directory BUILD=$(HOLD_FINAL) -o $(HOLD_FINAL)/6_final.odb -o $(HOLD_FINAL)/6_final.gds \
	  -j 3 views views-check RUN="$(or $(RUN),make signoff)" CAPTURE_TABLE=$(HOLD_CAPTURE_TABLE)
	$(MAKE) --no-print-directory $(BUILD)/views/fea.lef -o $(BUILD)/6_final.odb
	@cmp $(BUILD)/views/fea.lef $(HOLD_FINAL)/views/fea.lef && \
	  echo "pass: release 1.5's LEF equals release 1.1's ($(HOLD_FINAL)/views/fea.lef)" || \
	  { echo "FAIL: release 1.5's LEF differs from release 1.1's"; exit 1; }
	$(MAKE) --no-print-directory hold-recovery-chains

# Hold cells by the path that they pad, on release 1.4 and release 1.5,
# each timed at FF on its own sign-off parasitics, the two side by side
hold-recovery-census: $(FLUSH_FINAL)/6_final.odb $(HOLD_FINAL)/6_final.odb
	@mkdir -p $(HOLD_BUILD)/reports $(HOLD_BUILD)/logs
	@rm -f $(HOLD_BUILD)/logs/census_*.rc
	@for release in 1.4 1.5; do \
	  if [ $$release = 1.4 ]; then folder=$(FLUSH_BUILD); else folder=$(HOLD_BUILD); fi; \
	  spef=$$folder/signoff/parasitics/FF.spef; \
	  [ -f $$spef ] || { echo "census: no sign-off parasitics $$spef; run release $$release's sign-off first"; exit 1; }; \
	  { DB=$$folder/final/6_final.odb SPEF=$$spef OUT=$(HOLD_BUILD)/reports/census_$$release.tsv \
	      $(CHECK) -log $(HOLD_BUILD)/logs/census_$$release.log eco/hold_recovery/census.tcl \
	      > $(HOLD_BUILD)/logs/census_$$release.out 2>&1; \
	    echo $$? > $(HOLD_BUILD)/logs/census_$$release.rc; } & \
	done; \
	wait; \
	for release in 1.4 1.5; do \
	  echo "== release $$release ($(HOLD_BUILD)/reports/census_$$release.tsv)"; \
	  test "$$(cat $(HOLD_BUILD)/logs/census_$$release.rc 2>/dev/null)" = 0 || \
	    { tail -20 $(HOLD_BUILD)/logs/census_$$release.out; echo "FAIL: census of release $$release"; exit 1; }; \
	  eco/hold_recovery/census_table.py $(HOLD_BUILD)/reports/census_$$release.tsv || exit 1; \
	done

# The step's own hold timing of release 1.4 against sign-off's, endpoint
# by endpoint at FF, from which the repair's margin is derived
hold-recovery-margin: $(FLUSH_FINAL)/6_final.odb
	@spef=$(FLUSH_BUILD)/signoff/parasitics/FF.spef; \
	[ -f $$spef ] || { echo "margin: no sign-off parasitics $$spef; run release 1.4's sign-off first"; exit 1; }; \
	mkdir -p $(HOLD_BUILD)/reports $(HOLD_BUILD)/logs; \
	BUILD=$(HOLD_BUILD) SETUP=own DB=$(FLUSH_FINAL)/6_final.odb OUT=$(HOLD_BUILD)/reports/margin_own.txt \
	  THREADS=$(THREADS) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(HOLD_BUILD)/logs/margin_own.log \
	  eco/hold_recovery/margin.tcl > $(HOLD_BUILD)/logs/margin_own.out 2>&1 || \
	  { tail -20 $(HOLD_BUILD)/logs/margin_own.out; exit 1; }; \
	BUILD=$(HOLD_BUILD) SETUP=signoff DB=$(FLUSH_FINAL)/6_final.odb SPEF=$$spef OWN=$(HOLD_BUILD)/reports/margin_own.txt \
	  THREADS=$(THREADS) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(HOLD_BUILD)/logs/margin.log \
	  eco/hold_recovery/margin.tcl > $(HOLD_BUILD)/logs/margin.out 2>&1 || \
	  { tail -20 $(HOLD_BUILD)/logs/margin.out; exit 1; }; \
	grep -E "^\[stage\]" $(HOLD_BUILD)/logs/margin_own.log $(HOLD_BUILD)/logs/margin.log

# Sign-off of release 1.5, with its views, chain list, the own layout
# scripts and the settle time beside it, each into a log of its own that
# is printed once the sign-off run ends, and the hold cell census after it
HOLD_BESIDE := views own-checks settle
signoff-hold-recovery: $(HOLD_FINAL)/6_final.gds $(FLUSH_BUILD)/1_synth.v
	@mkdir -p $(HOLD_BUILD)/logs
	@rm -f $(HOLD_BUILD)/logs/beside_*
	@beside() { name=$$1; shift; { "$$@" > $(HOLD_BUILD)/logs/beside_$$name.log 2>&1; \
	    echo $$? > $(HOLD_BUILD)/logs/beside_$$name.rc; } & }; \
	beside views $(MAKE) --no-print-directory hold-recovery-views; \
	beside own-checks $(MAKE) --no-print-directory eco-own-checks ECO_CHECK_FOLDER=$(HOLD_FINAL); \
	beside settle $(MAKE) --no-print-directory hold-recovery-settle; \
	status=0; \
	$(SIGNOFF) run signoff/fea_hold_recovery.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(HOLD_BUILD)/signoff || status=1; \
	wait; \
	for name in $(HOLD_BESIDE); do \
	  log=$(HOLD_BUILD)/logs/beside_$$name.log; \
	  echo "== release 1.5 $$name ($$log)"; \
	  case $$name in \
	    views) grep -E "^(pass|FAIL|note):|^views check|rejected|^==|^\[stage\]" $$log | tail -40 ;; \
	    *) cat $$log ;; \
	  esac; \
	  test "$$(cat $(HOLD_BUILD)/logs/beside_$$name.rc 2>/dev/null)" = 0 || { echo "FAIL: release 1.5 $$name"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory hold-recovery-census || status=1; \
	exit $$status

endif

# CI: the configuration is read, and the census table's reader rejects a
# census line that it cannot parse
hold-recovery-ci:
	$(SIGNOFF) validate signoff/fea_hold_recovery.toml
	@if eco/hold_recovery/census_table.py tests/cases/census_bad_line.tsv > build/census_bad_line.log 2>&1; then \
	  echo "census table read a line that it cannot parse"; exit 1; fi
	@grep "^FAIL: unreadable census line" build/census_bad_line.log
	@echo "census table rejected the unreadable line, as it must"
