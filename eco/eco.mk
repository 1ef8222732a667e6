# Spare cells and the metal-only slew ECO on release 1.2
#
# The spare step places clusters of spare cells in release 1.2's free
# sites and routes their tie nets. The metal-only step connects spare
# buffers to mend slew and routes the changed nets; its database is
# release 1.3. Each step writes its database into final/ of its folder,
# from which its GDS and views are built as release 1.1's are.

SPARES_BUILD := build/eco/spares
SPARES_FINAL := $(SPARES_BUILD)/final
METAL_BUILD := build/eco/metal_slew
METAL_FINAL := $(METAL_BUILD)/final
ECO_FOLDERS := $(ECO_FINAL) $(SPARES_FINAL) $(METAL_FINAL)
ECO_COMMON := eco/eco.tcl eco/detailed_route.tcl flow/fea.tcl flow/extract.tcl flow/report.tcl

# folder, script, log name, base folder
define eco_step
	@mkdir -p $(1)/logs
	@echo "== $(3)"
	@BASE=$(4) BUILD=$(1) THREADS=$(THREADS) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(1)/logs/$(3).log $(2) > $(1)/logs/$(3).out 2>&1 || \
	  { tail -20 $(1)/logs/$(3).out; exit 1; }
	@grep -E "^\[stage\]" $(1)/logs/$(3).log || true
endef

.PHONY: eco-spares eco-metal-slew eco-config metal-slew-views signoff-spares signoff-metal-slew \
        eco-own-checks eco-settle eco-rerouted spare-check-fails signoff-ecos

ifeq ($(filter $(BUILD),$(ECO_FOLDERS)),)

$(SPARES_BUILD)/1_place.stamp: eco/spares/place.tcl $(ECO_COMMON) $(ECO_FINAL)/6_final.odb FORCE
	$(stamp)

$(SPARES_BUILD)/1_place.odb: $(SPARES_BUILD)/1_place.stamp
	$(call eco_step,$(SPARES_BUILD),eco/spares/place.tcl,spares_place,$(ECO_FINAL))

$(SPARES_BUILD)/1_place_routed.stamp: eco/spares/route.tcl $(ECO_COMMON) $(SPARES_BUILD)/1_place.odb FORCE
	$(stamp)

$(SPARES_BUILD)/1_place_routed.odb: $(SPARES_BUILD)/1_place_routed.stamp
	$(call eco_step,$(SPARES_BUILD),eco/spares/route.tcl,spares_route,$(ECO_FINAL))

$(SPARES_FINAL)/6_final.stamp: eco/spares/finish.tcl $(ECO_COMMON) $(SPARES_BUILD)/1_place_routed.odb FORCE
	$(stamp)

$(SPARES_FINAL)/6_final.odb: $(SPARES_FINAL)/6_final.stamp
	$(call eco_step,$(SPARES_BUILD),eco/spares/finish.tcl,spares_finish,$(ECO_FINAL))

$(METAL_BUILD)/1_connect.stamp: eco/metal_slew/connect.tcl $(ECO_COMMON) $(SPARES_FINAL)/6_final.odb FORCE
	$(stamp)

$(METAL_BUILD)/1_connect.odb: $(METAL_BUILD)/1_connect.stamp
	$(call eco_step,$(METAL_BUILD),eco/metal_slew/connect.tcl,metal_connect,$(SPARES_FINAL))

$(METAL_FINAL)/6_final.stamp: eco/metal_slew/route.tcl eco/port_slew/edges.tcl $(ECO_COMMON) \
                              $(METAL_BUILD)/1_connect.odb FORCE
	$(stamp)

$(METAL_FINAL)/6_final.odb: $(METAL_FINAL)/6_final.stamp
	$(call eco_step,$(METAL_BUILD),eco/metal_slew/route.tcl,metal_route,$(SPARES_FINAL))

$(SPARES_FINAL)/6_final.gds $(METAL_FINAL)/6_final.gds: %/6_final.gds: %/6_final.odb
	@mkdir -p $*/logs
	$(MAKE) --no-print-directory BUILD=$* -o $*/6_final.odb $@

eco-spares: $(SPARES_FINAL)/6_final.gds
eco-metal-slew: $(METAL_FINAL)/6_final.gds

# The main flow's own layout scripts on an ECO's final database, each
# into a log of its own: ECO_CHECK_FOLDER=build/eco/NAME/final
ECO_CHECK_FOLDER ?= $(METAL_FINAL)
ECO_CHECK_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_CHECK_FOLDER) \
                 -o $(ECO_CHECK_FOLDER)/6_final.odb -o $(ECO_CHECK_FOLDER)/6_final.gds
ECO_OWN_CHECKS := floorplan-check scan-shift clock-report capture-skew layout-report ir
eco-own-checks:
	@mkdir -p $(ECO_CHECK_FOLDER)/logs/own
	@rm -f $(ECO_CHECK_FOLDER)/logs/own/*.rc
	@own() { name=$$1; shift; "$$@" > $(ECO_CHECK_FOLDER)/logs/own/$$name.log 2>&1; \
	         echo $$? > $(ECO_CHECK_FOLDER)/logs/own/$$name.rc; }; \
	own floorplan-check env STAGE=placed DB=$(ECO_CHECK_FOLDER)/6_final.odb BUILD=$(ECO_CHECK_FOLDER) \
	  THREADS=$(THREADS) $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl & \
	own scan-shift $(ECO_CHECK_MAKE) scan-shift LAYOUT_STAGE=6_final & \
	own clock-report $(ECO_CHECK_MAKE) clock-report & \
	own capture-skew $(ECO_CHECK_MAKE) capture-skew & \
	own layout-report $(ECO_CHECK_MAKE) layout-report & \
	own ir $(ECO_CHECK_MAKE) ir IR_STAGE=6_final & \
	wait; \
	status=0; \
	for name in $(ECO_OWN_CHECKS); do \
	  echo "== $$name on $(ECO_CHECK_FOLDER) ($(ECO_CHECK_FOLDER)/logs/own/$$name.log)"; \
	  grep -v -E "^\[(INFO|WARNING) |^OpenROAD |^Features included|^This program is licensed|^Components of this program" \
	    $(ECO_CHECK_FOLDER)/logs/own/$$name.log | tail -25; \
	  test "$$(cat $(ECO_CHECK_FOLDER)/logs/own/$$name.rc 2>/dev/null)" = 0 || { echo "FAIL: $$name"; status=1; }; \
	done; \
	exit $$status

# Nets with new wires in each step, and why: new, pins changed, an old
# wire in a new cell's way, unrouted after DRT-1231, or moved by the
# router's repair
CELL_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
eco-rerouted: $(SPARES_FINAL)/6_final.odb $(METAL_FINAL)/6_final.odb
	@echo "== spare cells"
	@eco/rerouted.py $(ECO_FINAL)/6_final.def $(SPARES_FINAL)/6_final.def $(CELL_LEF) \
	  $(SPARES_BUILD)/reports/rerouted $(SPARES_BUILD)/reports/1_place_unrouted.txt
	@echo "== metal-only slew ECO"
	@eco/rerouted.py $(SPARES_FINAL)/6_final.def $(METAL_FINAL)/6_final.def $(CELL_LEF) \
	  $(METAL_BUILD)/reports/rerouted $(METAL_BUILD)/reports/1_connect_unrouted.txt

# Show the floorplan check rejecting a spare flop that is on no chain and
# no longer tied
spare-check-fails: $(SPARES_FINAL)/6_final.odb
	@mkdir -p $(SPARES_BUILD)/logs
	@if CASE=tests/cases/spare_flop_untied.tcl STAGE=placed DB=$(SPARES_FINAL)/6_final.odb $(CHECK) \
	    scripts/check_floorplan.tcl > $(SPARES_BUILD)/logs/spare_check_fails.log 2>&1; then \
	  echo "floorplan check passed an untied spare flop on no chain"; exit 1; fi
	@grep "FAIL: every scan flop on a chain" $(SPARES_BUILD)/logs/spare_check_fails.log
	@echo "floorplan check rejected the untied spare flop, as it must"

# How late the test inputs settle at SS on each release's database
eco-settle: $(ECO_FINAL)/6_final.odb $(METAL_FINAL)/6_final.odb
	@for folder in $(ECO_FINAL) $(METAL_FINAL); do \
	  mkdir -p $$folder/logs; \
	  echo "== $$folder"; \
	  DB=$$folder/6_final.odb $(CHECK) -log $$folder/logs/settle.log eco/settle.tcl > $$folder/logs/settle.out 2>&1 || \
	    { tail -20 $$folder/logs/settle.out; exit 1; }; \
	  grep -E "^\[stage\]" $$folder/logs/settle.log; \
	done

# Hand-off views of release 1.3, checked against its database, and its
# LEF against release 1.1's: no step moves a pin.
METAL_CAPTURE_TABLE := doc/capture_table_metal_slew.rst
metal-slew-views: $(METAL_FINAL)/6_final.gds
	$(MAKE) --no-print-directory BUILD=$(METAL_FINAL) -o $(METAL_FINAL)/6_final.odb -o $(METAL_FINAL)/6_final.gds \
	  -j 3 views views-check RUN="$(or $(RUN),make signoff)" CAPTURE_TABLE=$(METAL_CAPTURE_TABLE)
	$(MAKE) --no-print-directory $(BUILD)/views/fea.lef -o $(BUILD)/6_final.odb
	@cmp $(BUILD)/views/fea.lef $(METAL_FINAL)/views/fea.lef && \
	  echo "pass: release 1.3's LEF equals release 1.1's ($(METAL_FINAL)/views/fea.lef)" || \
	  { echo "FAIL: release 1.3's LEF differs from release 1.1's"; exit 1; }

# Sign-off of the spare step, and of release 1.3 with its views and the
# own layout scripts beside it
signoff-spares: $(SPARES_FINAL)/6_final.gds
	$(SIGNOFF) run signoff/fea_spares.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SPARES_BUILD)/signoff

signoff-metal-slew: $(METAL_FINAL)/6_final.gds
	@mkdir -p $(METAL_BUILD)/logs
	@rm -f $(METAL_BUILD)/logs/views.rc
	@{ $(MAKE) --no-print-directory metal-slew-views > $(METAL_BUILD)/logs/views.log 2>&1; \
	   echo $$? > $(METAL_BUILD)/logs/views.rc; } & \
	status=0; \
	$(SIGNOFF) run signoff/fea_metal_slew.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(METAL_BUILD)/signoff || status=1; \
	wait; \
	echo "== release 1.3 views ($(METAL_BUILD)/logs/views.log)"; \
	grep -E "^(pass|FAIL|note):|^views check|rejected|^==" $(METAL_BUILD)/logs/views.log | tail -40; \
	test "$$(cat $(METAL_BUILD)/logs/views.rc 2>/dev/null)" = 0 || { echo "FAIL: release 1.3 views"; status=1; }; \
	exit $$status

# Every ECO database after release 1.1's sign-off: sign-off, and the main
# flow's own layout scripts beside it
signoff-ecos: $(METAL_FINAL)/6_final.gds
	@status=0; \
	echo "== port slew ECO (release 1.2)"; \
	$(MAKE) --no-print-directory signoff-port-slew SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" RUN="$(RUN)" || status=1; \
	$(MAKE) --no-print-directory eco-own-checks ECO_CHECK_FOLDER=$(ECO_FINAL) || status=1; \
	echo "== spare cells"; \
	$(MAKE) --no-print-directory signoff-spares SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	$(MAKE) --no-print-directory eco-own-checks ECO_CHECK_FOLDER=$(SPARES_FINAL) || status=1; \
	echo "== metal-only slew ECO (release 1.3)"; \
	$(MAKE) --no-print-directory signoff-metal-slew SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" RUN="$(RUN)" || status=1; \
	$(MAKE) --no-print-directory eco-own-checks ECO_CHECK_FOLDER=$(METAL_FINAL) || status=1; \
	$(MAKE) --no-print-directory eco-settle || status=1; \
	exit $$status

endif

# The new configurations read, without a build
eco-config:
	$(SIGNOFF) validate signoff/fea_spares.toml
	$(SIGNOFF) validate signoff/fea_metal_slew.toml
