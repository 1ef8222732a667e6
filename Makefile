# Dorado-FEA build

SHELL    := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
THREADS  := 8
BUILD    ?= build/flow

.PHONY: all synth floorplan place ir early floorplan-check floorplan-check-fails ci-flow clean-flow
all: place

FORCE:

# Content stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_TEXT)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# ---------------------------------------------------------------------------
# Synthesis (OpenROAD-flow-scripts)

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))

# The platform's list comes first. The flow maps every flop to DFFHQx4 or
# DFFLQx4 otherwise, and neither has a scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/fea/base
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk FEA_ROOT=$(CURDIR) \
        WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)'

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.stamp: STAMP_TEXT = $(DONT_USE_CELLS) $(VERILOG_FILES)
$(BUILD)/1_synth.stamp: $(RTL) flow/config.mk FORCE
	$(stamp)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(ORFS) clean_synth
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/fea/base/synth_stat.txt $(BUILD)/1_synth_stat.txt
	@grep -E "Chip area|cells$$" $(BUILD)/1_synth_stat.txt | tail -3

# ---------------------------------------------------------------------------
# Floorplan, power grid and placement (own Tcl, one openroad run a stage)

STAGE_TCL := flow/fea.tcl
RUN_STAGE = @mkdir -p $(BUILD)/logs; \
        BUILD=$(BUILD) $(OPENROAD) -exit -no_init -threads $(THREADS) \
        -log $(BUILD)/logs/$(1).log flow/$(1).tcl > $(BUILD)/logs/$(1).out 2>&1 || \
        { tail -20 $(BUILD)/logs/$(1).out; exit 1; }; \
        grep -E "^\[stage\]" $(BUILD)/logs/$(1).log || true

# stage name, previous stage's output, extra inputs
define flow_stage
$(BUILD)/$(1).stamp: flow/$(1).tcl $(STAGE_TCL) $(2) $(3) FORCE
	$$(stamp)

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	@echo "== $(1)"
	$$(call RUN_STAGE,$(1))
endef

$(eval $(call flow_stage,2_floorplan,$(BUILD)/1_synth.v,))
$(eval $(call flow_stage,3_pdn,$(BUILD)/2_floorplan.odb,))
$(eval $(call flow_stage,3_scan_swap,$(BUILD)/3_pdn.odb,))
$(eval $(call flow_stage,3_gpl,$(BUILD)/3_scan_swap.odb,$(SDC)))
$(eval $(call flow_stage,3_scan_stitch,$(BUILD)/3_gpl.odb,))
$(eval $(call flow_stage,3_dpl,$(BUILD)/3_scan_stitch.odb,$(SDC)))

floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_dpl.odb

ir: $(BUILD)/3_dpl.odb
	$(call RUN_STAGE,ir)

# ---------------------------------------------------------------------------
# Checks

CHECK = BUILD=$(BUILD) $(OPENROAD) -exit -no_init -threads $(THREADS)

early: $(BUILD)/3_dpl.odb
	signoff run signoff/fea.toml --early $(BUILD)/3_dpl.odb

floorplan-check: $(BUILD)/2_floorplan.odb $(BUILD)/3_dpl.odb
	STAGE=floorplan $(CHECK) scripts/check_floorplan.tcl
	STAGE=placed $(CHECK) scripts/check_floorplan.tcl

# Show the floorplan check rejecting a bank turned a quarter turn.
floorplan-check-fails: $(BUILD)/3_dpl.odb
	@mkdir -p $(BUILD)/logs
	@if CASE=tests/cases/rotated_bank.tcl $(CHECK) scripts/check_floorplan.tcl \
	    > $(BUILD)/logs/floorplan_check_fails.log 2>&1; then \
	  echo "floorplan check passed a rotated bank"; exit 1; fi
	@grep "FAIL: .*orientation R0 or MY" $(BUILD)/logs/floorplan_check_fails.log
	@echo "floorplan check rejected the rotated bank, as it must"

# Synthesis and the flow through global placement, then the database's
# constraints as the flow reads them, its macros and its supplies. The
# modes' own files are judged by signoff's early run.
ci-flow: $(BUILD)/3_gpl.odb
	MODE=flow DB=$(BUILD)/3_gpl.odb $(CHECK) scripts/check_flow.tcl

clean-flow:
	rm -rf $(BUILD)
