# Hand-off views of the final block

VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_FILES := $(VIEWS)/fea.gds $(VIEWS)/fea.lef $(VIEWS)/fea.v \
              $(VIEWS)/fea_func.sdc $(VIEWS)/fea_shift.sdc \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/fea_$(corner).lib $(VIEWS)/fea_$(corner).spef)

.PHONY: views views-check views-check-fails
.SECONDARY: $(VIEW_FILES) $(VIEWS)/fea_model.sdc

views: capture-table $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# script, log name, environment
define run_view
	@mkdir -p $(VIEWS)/logs
	@echo "== views: $(2)"
	@$(3) $(CHECK) -log $(VIEWS)/logs/$(2).log flow/views/$(1).tcl > $(VIEWS)/logs/$(2).out 2>&1 || \
	  { tail -20 $(VIEWS)/logs/$(2).out; exit 1; }
	@grep -E "^\[stage\]" $(VIEWS)/logs/$(2).log || true
endef

# Layout and netlist as sign-off reads them
$(VIEWS)/fea.gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/fea.v: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.v $@

$(VIEWS)/fea.lef: $(BUILD)/6_final.odb flow/views/lef.tcl flow/fea.tcl
	$(call run_view,lef,lef,)

$(VIEWS)/fea_%.spef: $(BUILD)/6_final.odb flow/views/spef.tcl flow/fea.tcl
	$(call run_view,spef,spef_$*,CORNER=$*)

# Constraints with every flow variable and procedure resolved, read on
# the extracted wires of all three corners
$(VIEWS)/fea_%.sdc: constraints/fea_%.sdc constraints/fea_common.sdc flow/views/sdc.tcl flow/fea.tcl \
                    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/fea_$(corner).spef)
	$(call run_view,sdc,sdc_$*,MODE=$*)

# The models are written from the func constraints without port drivers.
# A driver on a port is counted into every arc of the model, and the top
# counts its own driver again.
$(VIEWS)/fea_model.sdc: $(VIEWS)/fea_func.sdc
	@{ echo "# fea, func mode without port drivers, for write_timing_model (flow/views.mk)"; \
	   grep -v '^set_driving_cell ' $<; } > $@
	@grep -q '^create_clock ' $@
	@echo "wrote $@ without $$(grep -c '^set_driving_cell ' $<) port drivers"

$(VIEWS)/fea_%.lib: $(VIEWS)/fea_%.spef $(VIEWS)/fea_model.sdc flow/views/liberty.tcl flow/fea.tcl
	$(call run_view,liberty,liberty_$*,CORNER=$*)

# Views against the final database
# The layout part compares files, LEF and constraints; each corner part
# times the model against the flat block.
views-check: $(VIEW_FILES)
	@mkdir -p $(VIEWS)/logs
	@rm -f $(VIEWS)/logs/check_*.rc
	@for part in layout $(VIEW_CORNERS); do \
	  { PART=$$part OPENROAD=$(OPENROAD) $(CHECK) scripts/check_views.tcl \
	      > $(VIEWS)/logs/check_$$part.log 2>&1; echo $$? > $(VIEWS)/logs/check_$$part.rc; } & \
	done; \
	wait; \
	status=0; \
	for part in layout $(VIEW_CORNERS); do \
	  test "$$(cat $(VIEWS)/logs/check_$$part.rc 2>/dev/null)" = 0 || status=1; \
	  grep -E "^(pass|FAIL|note):|^views check" $(VIEWS)/logs/check_$$part.log || \
	    { echo "FAIL: views check ($$part) printed no result"; tail -5 $(VIEWS)/logs/check_$$part.log; status=1; }; \
	done; \
	exit $$status

# Show the views check rejecting a moved pin, an edited arc and a late
# clock-to-output
views-check-fails: $(VIEW_FILES)
	@mkdir -p $(VIEWS)/logs
	@if PART=layout CASE=tests/cases/views_moved_pin.tcl OPENROAD=$(OPENROAD) $(CHECK) \
	    scripts/check_views.tcl > $(VIEWS)/logs/check_moved_pin.log 2>&1; then \
	  echo "views check passed a moved pin"; exit 1; fi
	@grep "^FAIL: LEF pin" $(VIEWS)/logs/check_moved_pin.log
	@echo "views check rejected the moved pin, as it must"
	@if PART=SS CASE=tests/cases/views_edited_arc.tcl OPENROAD=$(OPENROAD) $(CHECK) \
	    scripts/check_views.tcl > $(VIEWS)/logs/check_edited_arc.log 2>&1; then \
	  echo "views check passed an edited arc"; exit 1; fi
	@grep "^FAIL: SS model" $(VIEWS)/logs/check_edited_arc.log
	@echo "views check rejected the edited arc, as it must"
	@if PART=FF CASE=tests/cases/views_late_output.tcl OPENROAD=$(OPENROAD) $(CHECK) \
	    scripts/check_views.tcl > $(VIEWS)/logs/check_late_output.log 2>&1; then \
	  echo "views check passed a late clock-to-output"; exit 1; fi
	@grep "^FAIL: FF model" $(VIEWS)/logs/check_late_output.log
	@echo "views check rejected the late clock-to-output, as it must"
