# Flush edge ECO on release 1.3 (release 1.4)
#
# The RTL change is a patch that make applies to a copy of rtl/. The copy
# is synthesized with the main flow's settings, and its netlist is the
# step's reference. The step then makes the same change on release 1.3's
# final database from spare cells, in metal only, and routes the changed
# nets.

FLUSH_BUILD := build/eco/flush_edge
FLUSH_FINAL := $(FLUSH_BUILD)/final
FLUSH_RTL := $(patsubst rtl/%,$(FLUSH_BUILD)/rtl/%,$(RTL))
FLUSH_ORFS := $(CURDIR)/$(FLUSH_BUILD)/orfs
FLUSH_VERILOG := $(addprefix $(CURDIR)/,$(filter %/fea_pkg.sv,$(FLUSH_RTL)) $(filter-out %/fea_pkg.sv,$(FLUSH_RTL)))

.PHONY: flush-edge-picture flush-edge-ci flush-edge-rtl flush-edge-synth eco-flush-edge signoff-flush-edge flush-edge-views flush-edge-rerouted \
        flush-edge-settle

ifeq ($(filter $(BUILD),$(ECO_FOLDERS) $(FLUSH_FINAL)),)

# Patched copy of the RTL, and a design description that names it
# A stamp takes STAMP_TEXT from the target that asks for it, so give this
# one its own, or it changes with the way it is reached.
$(FLUSH_BUILD)/rtl.stamp: STAMP_TEXT = patched copy
$(FLUSH_BUILD)/rtl.stamp: $(RTL) eco/flush_edge/rtl.patch design.json FORCE
	$(stamp)

$(FLUSH_BUILD)/design.json: $(FLUSH_BUILD)/rtl.stamp
	rm -rf $(FLUSH_BUILD)/rtl
	cp -r rtl $(FLUSH_BUILD)/rtl
	patch -p1 -d $(FLUSH_BUILD) < eco/flush_edge/rtl.patch
	sed -e 's#"rtl/#"$(FLUSH_BUILD)/rtl/#' design.json > $@

$(FLUSH_RTL): $(FLUSH_BUILD)/design.json

flush-edge-rtl: $(FLUSH_BUILD)/design.json

# Synthesis of the patched copy with the main flow's settings
$(FLUSH_BUILD)/1_synth.stamp: STAMP_TEXT = $(DONT_USE_CELLS)
$(FLUSH_BUILD)/1_synth.stamp: $(FLUSH_RTL) flow/config.mk FORCE
	$(stamp)

$(FLUSH_BUILD)/1_synth.v: $(FLUSH_BUILD)/1_synth.stamp
	$(ORFS) WORK_HOME=$(FLUSH_ORFS) VERILOG_FILES="$(FLUSH_VERILOG)" clean_synth
	$(ORFS) WORK_HOME=$(FLUSH_ORFS) VERILOG_FILES="$(FLUSH_VERILOG)" \
	  $(FLUSH_ORFS)/results/asap7/fea/base/1_2_yosys.v
	cp $(FLUSH_ORFS)/results/asap7/fea/base/1_2_yosys.v $@
	cp $(FLUSH_ORFS)/reports/asap7/fea/base/synth_stat.txt $(FLUSH_BUILD)/1_synth_stat.txt
	@grep -E "Chip area|cells$$" $(FLUSH_BUILD)/1_synth_stat.txt | tail -3

flush-edge-synth: $(FLUSH_BUILD)/1_synth.v

# Spare cells take the change on release 1.3's database, and the changed
# nets are routed with every other wire in place.
FLUSH_COMMON := $(ECO_COMMON) eco/port_slew/edges.tcl

$(FLUSH_BUILD)/1_connect.stamp: eco/flush_edge/connect.tcl $(FLUSH_COMMON) $(METAL_FINAL)/6_final.odb FORCE
	$(stamp)

$(FLUSH_BUILD)/1_connect.odb: $(FLUSH_BUILD)/1_connect.stamp
	$(call eco_step,$(FLUSH_BUILD),eco/flush_edge/connect.tcl,flush_connect,$(METAL_FINAL))

$(FLUSH_BUILD)/1_connect_routed.stamp: eco/flush_edge/route.tcl $(FLUSH_COMMON) $(FLUSH_BUILD)/1_connect.odb FORCE
	$(stamp)

$(FLUSH_BUILD)/1_connect_routed.odb: $(FLUSH_BUILD)/1_connect_routed.stamp
	$(call eco_step,$(FLUSH_BUILD),eco/flush_edge/route.tcl,flush_route,$(METAL_FINAL))

$(FLUSH_FINAL)/6_final.stamp: eco/flush_edge/finish.tcl $(FLUSH_COMMON) $(FLUSH_BUILD)/1_connect_routed.odb FORCE
	$(stamp)

$(FLUSH_FINAL)/6_final.odb: $(FLUSH_FINAL)/6_final.stamp
	$(call eco_step,$(FLUSH_BUILD),eco/flush_edge/finish.tcl,flush_finish,$(METAL_FINAL))

# The inner make takes the database as old, so an earlier GDS would pass
# for up to date: remove it first.
$(FLUSH_FINAL)/6_final.gds: $(FLUSH_FINAL)/6_final.odb
	@mkdir -p $(FLUSH_FINAL)/logs
	rm -f $@
	$(MAKE) --no-print-directory BUILD=$(FLUSH_FINAL) -o $(FLUSH_FINAL)/6_final.odb $@

eco-flush-edge: $(FLUSH_FINAL)/6_final.gds $(FLUSH_BUILD)/1_synth.v

# Nets with new wires, and why
flush-edge-rerouted: $(FLUSH_FINAL)/6_final.odb
	@eco/rerouted.py $(METAL_FINAL)/6_final.def $(FLUSH_FINAL)/6_final.def $(CELL_LEF) \
	  $(FLUSH_BUILD)/reports/rerouted $(FLUSH_BUILD)/reports/1_connect_unrouted.txt

# How late the test inputs settle at SS
flush-edge-settle: $(FLUSH_FINAL)/6_final.odb
	@mkdir -p $(FLUSH_FINAL)/logs
	@DB=$< $(CHECK) -log $(FLUSH_FINAL)/logs/settle.log eco/settle.tcl > $(FLUSH_FINAL)/logs/settle.out 2>&1 || \
	  { tail -20 $(FLUSH_FINAL)/logs/settle.out; exit 1; }
	@grep -E "^\[stage\]" $(FLUSH_FINAL)/logs/settle.log

# Hand-off views of release 1.4, checked against its database, and its
# LEF against release 1.1's
FLUSH_CAPTURE_TABLE := doc/capture_table_flush_edge.rst
flush-edge-views: $(FLUSH_FINAL)/6_final.gds
	@if [ -n "$$(find $(FLUSH_FINAL)/views -maxdepth 1 -name 'fea*' ! -newer $(FLUSH_FINAL)/6_final.odb 2>/dev/null)" ]; then \
	  echo "views older than the database: removed"; rm -rf $(FLUSH_FINAL)/views; fi
	$(MAKE) --no-print-directory BUILD=$(FLUSH_FINAL) -o $(FLUSH_FINAL)/6_final.odb -o $(FLUSH_FINAL)/6_final.gds \
	  -j 3 views views-check RUN="$(or $(RUN),make signoff)" CAPTURE_TABLE=$(FLUSH_CAPTURE_TABLE)
	$(MAKE) --no-print-directory $(BUILD)/views/fea.lef -o $(BUILD)/6_final.odb
	@cmp $(BUILD)/views/fea.lef $(FLUSH_FINAL)/views/fea.lef && \
	  echo "pass: release 1.4's LEF equals release 1.1's ($(FLUSH_FINAL)/views/fea.lef)" || \
	  { echo "FAIL: release 1.4's LEF differs from release 1.1's"; exit 1; }

# Sign-off of release 1.4, with its views, the own layout scripts, the
# settle time and the synchronizer model beside it, each into a log of its
# own that is printed once the sign-off run ends
FLUSH_BESIDE := views own-checks settle sync-jitter
signoff-flush-edge: $(FLUSH_FINAL)/6_final.gds $(FLUSH_BUILD)/1_synth.v
	@mkdir -p $(FLUSH_BUILD)/logs
	@rm -f $(FLUSH_BUILD)/logs/beside_*
	@beside() { name=$$1; shift; { "$$@" > $(FLUSH_BUILD)/logs/beside_$$name.log 2>&1; \
	    echo $$? > $(FLUSH_BUILD)/logs/beside_$$name.rc; } & }; \
	beside views $(MAKE) --no-print-directory flush-edge-views; \
	beside own-checks $(MAKE) --no-print-directory eco-own-checks ECO_CHECK_FOLDER=$(FLUSH_FINAL); \
	beside settle $(MAKE) --no-print-directory flush-edge-settle; \
	beside sync-jitter $(MAKE) --no-print-directory sync-jitter SYNC_RTL=$(FLUSH_BUILD)/rtl; \
	status=0; \
	$(SIGNOFF) run signoff/fea_flush_edge.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(FLUSH_BUILD)/signoff || status=1; \
	wait; \
	for name in $(FLUSH_BESIDE); do \
	  log=$(FLUSH_BUILD)/logs/beside_$$name.log; \
	  echo "== release 1.4 $$name ($$log)"; \
	  case $$name in \
	    views) grep -E "^(pass|FAIL|note):|^views check|rejected|^==" $$log | tail -40 ;; \
	    sync-jitter) tail -n 20 $$log ;; \
	    *) cat $$log ;; \
	  esac; \
	  test "$$(cat $(FLUSH_BUILD)/logs/beside_$$name.rc 2>/dev/null)" = 0 || { echo "FAIL: release 1.4 $$name"; status=1; }; \
	done; \
	exit $$status

endif

# CI: the patched copy's bench through sign-off, a short lateness run on
# it, and the lateness run and the FIFO reset bench rejecting their bad
# inputs (release 1.3's FIFO and the fix's first form)
flush-edge-ci:
	$(SIGNOFF) validate signoff/fea_flush_edge.toml
	$(MAKE) --no-print-directory flush-edge-rtl
	$(SIGNOFF) run signoff/fea_flush_edge.toml --only lock,design,bench -j $(THREADS) --out build/signoff/flush_edge_bench
	$(MAKE) --no-print-directory sync-jitter SYNC_RTL=$(FLUSH_BUILD)/rtl SEEDS=2 FLUSH_SEEDS=1
	$(MAKE) --no-print-directory sync-jitter-fails
	$(MAKE) --no-print-directory fifo-resets fifo-resets-fails

# Picture of the step's cells and nets on the final database
flush-edge-picture:
	@mkdir -p $(FLUSH_BUILD)/reports
	DB=$(FLUSH_FINAL)/6_final.odb OUT=$(FLUSH_BUILD)/reports/flush_edge_cells.png \
	  $(OPENROAD) -exit -no_init eco/flush_edge/picture.tcl
