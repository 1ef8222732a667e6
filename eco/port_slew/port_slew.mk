# Port slew ECO on release 1.1's final database (eco/port_slew)
#
# Step 1 adds a last buffer at each far output pin and routes the changed
# nets globally; step 2 routes the block in detail and fills it; step 3
# mends slew on the new routes and writes the ECO's final database in
# final/, from which its GDS and hand-off views are built as release
# 1.1's are.

ECO_BUILD := build/eco/port_slew
ECO_FINAL := $(ECO_BUILD)/final
ECO_TCL := $(STAGE_TCL)
# Release 1.1's views and checks, run on the ECO's folder. Its final
# database and GDS are this file's, never the main flow's.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_FINAL) \
           -o $(ECO_FINAL)/6_final.odb -o $(ECO_FINAL)/6_final.gds
ECO_RUN_STEP = @mkdir -p $(ECO_BUILD)/logs; \
        BASE=$(BUILD) BUILD=$(ECO_BUILD) THREADS=$(THREADS) $(OPENROAD) -exit -no_init -threads $(THREADS) \
        -log $(ECO_BUILD)/logs/$(1).log eco/port_slew/$(1).tcl > $(ECO_BUILD)/logs/$(1).out 2>&1 || \
        { tail -20 $(ECO_BUILD)/logs/$(1).out; exit 1; }; \
        grep -E "^\[stage\]" $(ECO_BUILD)/logs/$(1).log || true

.PHONY: eco-port-slew port-slew-views port-slew-edges port-slew-edges-fails port-slew-config signoff-port-slew

ifneq ($(BUILD),$(ECO_FINAL))

$(ECO_BUILD)/1_place.stamp: eco/port_slew/place.tcl $(ECO_TCL) $(BUILD)/6_final.odb FORCE
	$(stamp)

$(ECO_BUILD)/1_place.odb: $(ECO_BUILD)/1_place.stamp
	@echo "== port slew ECO: place"
	$(call ECO_RUN_STEP,place)

$(ECO_BUILD)/6_final.stamp: eco/port_slew/route.tcl eco/port_slew/edges.tcl $(ECO_TCL) $(ECO_BUILD)/1_place.odb FORCE
	$(stamp)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.stamp
	@echo "== port slew ECO: route"
	$(call ECO_RUN_STEP,route)

$(ECO_FINAL)/6_final.stamp: eco/port_slew/slew.tcl eco/port_slew/edges.tcl flow/extract.tcl $(ECO_TCL) \
                            $(ECO_BUILD)/6_final.odb FORCE
	$(stamp)

$(ECO_FINAL)/6_final.odb: $(ECO_FINAL)/6_final.stamp
	@echo "== port slew ECO: slew"
	$(call ECO_RUN_STEP,slew)

$(ECO_FINAL)/6_final.gds: $(ECO_FINAL)/6_final.odb
	@mkdir -p $(ECO_FINAL)/logs
	$(MAKE) --no-print-directory BUILD=$(ECO_FINAL) -o $(ECO_FINAL)/6_final.odb $@

eco-port-slew: $(ECO_FINAL)/6_final.gds

# Hand-off views of release 1.2, checked against the ECO's database as
# release 1.1's are against its own, and its LEF against release 1.1's:
# the ECO keeps every pin, so the abstract must not change.
ECO_CAPTURE_TABLE := doc/capture_table_port_slew.rst
port-slew-views: $(ECO_FINAL)/6_final.gds
	$(ECO_MAKE) -j 3 views views-check RUN="$(or $(RUN),make signoff)" CAPTURE_TABLE=$(ECO_CAPTURE_TABLE)
	$(MAKE) --no-print-directory $(BUILD)/views/fea.lef -o $(BUILD)/6_final.odb
	@cmp $(BUILD)/views/fea.lef $(ECO_FINAL)/views/fea.lef && \
	  echo "pass: the ECO's LEF equals release 1.1's ($(ECO_FINAL)/views/fea.lef)" || \
	  { echo "FAIL: the ECO's LEF differs from release 1.1's"; exit 1; }

# Output edges per port group, before and after the ECO: flat, on the
# extracted wires at each corner, and in each corner's Liberty model.
EDGE_CORNERS := SS TT FF
port-slew-edges: $(ECO_FINAL)/6_final.gds
	@mkdir -p $(ECO_BUILD)/logs
	@for db in $(BUILD)/6_final.odb $(ECO_FINAL)/6_final.odb; do \
	  for corner in $(EDGE_CORNERS); do \
	    log=$(ECO_BUILD)/logs/edges_$$(basename $$(dirname $$db))_$$corner.log; \
	    { DB=$$db CORNER=$$corner $(CHECK) eco/port_slew/measure.tcl > $$log 2>&1 || \
	        { echo "FAIL: edges of $$db at $$corner ($$log)"; tail -5 $$log; }; } & \
	  done; \
	done; wait
	@for db in $(BUILD)/6_final.odb $(ECO_FINAL)/6_final.odb; do \
	  echo "== $$db"; \
	  for corner in $(EDGE_CORNERS); do \
	    grep -E "^\[stage\]" $(ECO_BUILD)/logs/edges_$$(basename $$(dirname $$db))_$$corner.log || exit 1; \
	  done; \
	done
	@for views in $(BUILD)/views $(ECO_FINAL)/views; do \
	  for corner in $(EDGE_CORNERS); do \
	    eco/port_slew/lib_edges.py $$views/fea_$$corner.lib || exit 1; \
	  done; \
	done

# Sign-off of the ECO's database, and the ECO's own scripts beside it
signoff-port-slew: $(ECO_FINAL)/6_final.gds
	@mkdir -p $(ECO_BUILD)/logs
	@rm -f $(ECO_BUILD)/logs/views.rc
	@{ $(MAKE) --no-print-directory port-slew-views > $(ECO_BUILD)/logs/views.log 2>&1; \
	   echo $$? > $(ECO_BUILD)/logs/views.rc; } & \
	status=0; \
	$(SIGNOFF) run signoff/fea_port_slew.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff || status=1; \
	wait; \
	echo "== port slew ECO views ($(ECO_BUILD)/logs/views.log)"; \
	grep -E "^(pass|FAIL|note):|^views check|rejected|^==" $(ECO_BUILD)/logs/views.log | tail -40; \
	test "$$(cat $(ECO_BUILD)/logs/views.rc 2>/dev/null)" = 0 || { echo "FAIL: port slew ECO views"; status=1; }; \
	exit $$status

endif

# Show the Liberty edge reader failing on a model whose output has no
# transition table
port-slew-edges-fails:
	@if eco/port_slew/lib_edges.py tests/cases/lib_no_transition.lib > /dev/null 2>&1; then \
	  echo "the edge reader passed a model without transition tables"; exit 1; fi
	@eco/port_slew/lib_edges.py tests/cases/lib_no_transition.lib 2>&1 | grep "^FAIL: no output transition table"
	@echo "the edge reader rejected the model without transition tables, as it must"

# The ECO's configuration reads, without a build
port-slew-config:
	$(SIGNOFF) validate signoff/fea_port_slew.toml
