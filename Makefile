# Dorado-FEA build

SHELL    := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
THREADS  := 8
BUILD    ?= build/flow

.PHONY: all synth floorplan place cts route final ir clocks early signoff \
        floorplan-check floorplan-check-fails fence-check-fails tap-check-fails outline-check-fails utilization-check-fails floorplan-check-final se-tree-check-fails ci-flow flow-check-fails clean-flow
all: final

FORCE:

# Content stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
# Each make writes its own new stamp, since make signoff reads the same
# stamps from several makes at once.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(STAMP_TEXT)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

# ---------------------------------------------------------------------------
# Synthesis (OpenROAD-flow-scripts)

RTL := $(sort $(wildcard rtl/*.sv))
# The flow reads the functional constraints; the ECO also reads the shift
# mode's procedures.
SDC := constraints/fea_common.sdc constraints/fea_func.sdc
SHIFT_SDC := constraints/fea_shift.sdc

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
        BUILD=$(BUILD) THREADS=$(THREADS) $(OPENROAD) -exit -no_init -threads $(THREADS) \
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

# ---------------------------------------------------------------------------
# Clock trees, routing and the final database

# The closing rounds route only the nets that they change.
ECO_ROUTE := flow/eco_route.tcl flow/route_changed.tcl

$(eval $(call flow_stage,3_ports,$(BUILD)/3_dpl.odb,$(SDC)))
$(eval $(call flow_stage,4_cts,$(BUILD)/3_ports.odb,$(SDC) $(SHIFT_SDC) flow/shift_hold.tcl flow/band.tcl flow/scan_order.tcl))
$(eval $(call flow_stage,4_spares,$(BUILD)/4_cts.odb,$(SDC)))
$(eval $(call flow_stage,5_grt,$(BUILD)/4_spares.odb,$(SDC) flow/band.tcl))
$(eval $(call flow_stage,5_drt,$(BUILD)/5_grt.odb,))
$(eval $(call flow_stage,6_eco,$(BUILD)/5_drt.odb,$(SDC) $(SHIFT_SDC) flow/extract.tcl flow/shift_hold.tcl flow/band.tcl flow/clock_slew.tcl $(ECO_ROUTE)))
$(eval $(call flow_stage,6_eco2,$(BUILD)/6_eco.odb,$(SDC) $(SHIFT_SDC) flow/extract.tcl flow/shift_hold.tcl flow/band.tcl flow/clock_slew.tcl flow/6_eco.tcl $(ECO_ROUTE)))
$(eval $(call flow_stage,6_slew,$(BUILD)/6_eco2.odb,flow/extract.tcl $(ECO_ROUTE)))
$(eval $(call flow_stage,6_ties,$(BUILD)/6_slew.odb,$(ECO_ROUTE)))
$(eval $(call flow_stage,6_se_tree,$(BUILD)/6_ties.odb,$(SDC) flow/extract.tcl $(ECO_ROUTE)))
$(eval $(call flow_stage,6_final,$(BUILD)/6_se_tree.odb,))

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_drt.odb
final: $(BUILD)/6_final.gds

# Stream the final DEF with the flow's KLayout script and the platform's
# layer map. The DEF goes into the flow's results folder first, because
# the generated layer technology finds its LEFs relative to the DEF.
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	@mkdir -p $(ORFS_RESULTS) $(ORFS_WORK)/logs/asap7/fea/base
	cp $(BUILD)/6_final.def $(ORFS_RESULTS)/6_final.def
	$(ORFS) GDS_ALLOW_EMPTY='fake.*' do-gds > $(BUILD)/logs/6_gds.out 2>&1 || \
	  { tail -20 $(BUILD)/logs/6_gds.out; exit 1; }
	cp $(ORFS_RESULTS)/6_final.gds $@
	@ls -l $@

# Static IR drop and clock tree figures of any saved stage
IR_STAGE ?= 3_dpl
ir: $(BUILD)/$(IR_STAGE).odb
	@mkdir -p $(BUILD)/logs
	STAGE=$(IR_STAGE) $(CHECK) -log $(BUILD)/logs/ir_$(IR_STAGE).log flow/ir.tcl \
	  > $(BUILD)/logs/ir_$(IR_STAGE).out 2>&1 || { tail -20 $(BUILD)/logs/ir_$(IR_STAGE).out; exit 1; }
	@grep -E "^\[stage\]" $(BUILD)/logs/ir_$(IR_STAGE).log

CLOCK_STAGE ?= 4_cts
clocks: $(BUILD)/$(CLOCK_STAGE).odb
	@mkdir -p $(BUILD)/logs
	@for corner in slow fast; do \
	  STAGE=$(CLOCK_STAGE) CORNER=$$corner $(CHECK) -log $(BUILD)/logs/clocks_$(CLOCK_STAGE)_$$corner.log \
	    flow/clocks.tcl > $(BUILD)/logs/clocks_$(CLOCK_STAGE)_$$corner.out 2>&1 || \
	    { tail -20 $(BUILD)/logs/clocks_$(CLOCK_STAGE)_$$corner.out; exit 1; }; \
	  grep -E "^\[stage\]" $(BUILD)/logs/clocks_$(CLOCK_STAGE)_$$corner.log; \
	done

# ---------------------------------------------------------------------------
# Checks

CHECK = BUILD=$(BUILD) THREADS=$(THREADS) $(OPENROAD) -exit -no_init -threads $(THREADS)

early: $(BUILD)/3_dpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_dpl.odb --out $(BUILD)/signoff_early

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

# Show the floorplan check rejecting a rank flop outside its band.
fence-check-fails: $(BUILD)/3_dpl.odb
	@mkdir -p $(BUILD)/logs
	@if CASE=tests/cases/fence_member_outside.tcl $(CHECK) scripts/check_floorplan.tcl \
	    > $(BUILD)/logs/fence_check_fails.log 2>&1; then \
	  echo "floorplan check passed a flop outside its fence"; exit 1; fi
	@grep "FAIL: feedthrough_band holds its members" $(BUILD)/logs/fence_check_fails.log
	@echo "floorplan check rejected the flop outside its fence, as it must"

# Show the floorplan check rejecting a tap cell moved along its row.
tap-check-fails: $(BUILD)/3_dpl.odb
	@mkdir -p $(BUILD)/logs
	@if CASE=tests/cases/tap_moved.tcl $(CHECK) scripts/check_floorplan.tcl \
	    > $(BUILD)/logs/tap_check_fails.log 2>&1; then \
	  echo "floorplan check passed a moved tap cell"; exit 1; fi
	@grep "FAIL: tap cells at both ends of every row" $(BUILD)/logs/tap_check_fails.log
	@echo "floorplan check rejected the moved tap cell, as it must"

# Show the floorplan check rejecting a floorplan filled past 50%.
utilization-check-fails: $(BUILD)/2_floorplan.odb
	@mkdir -p $(BUILD)/logs
	@if STAGE=floorplan CASE=tests/cases/floorplan_overfull.tcl $(CHECK) scripts/check_floorplan.tcl \
	    > $(BUILD)/logs/utilization_check_fails.log 2>&1; then \
	  echo "floorplan check passed an overfull floorplan"; exit 1; fi
	@grep "FAIL: utilization 47% to 50% at the floorplan" $(BUILD)/logs/utilization_check_fails.log
	@echo "floorplan check rejected the overfull floorplan, as it must"

# Show the floorplan check rejecting a die grown past the frozen outline.
outline-check-fails: $(BUILD)/3_dpl.odb
	@mkdir -p $(BUILD)/logs
	@if CASE=tests/cases/die_grown.tcl $(CHECK) scripts/check_floorplan.tcl \
	    > $(BUILD)/logs/outline_check_fails.log 2>&1; then \
	  echo "floorplan check passed a grown die"; exit 1; fi
	@grep "FAIL: die .* as frozen" $(BUILD)/logs/outline_check_fails.log
	@echo "floorplan check rejected the grown die, as it must"

# Show the scan-enable tree stage's last check rejecting the chains that
# the stage replaces: its report session runs on the tie stage's routed
# database, with the chains' nets renamed as tree nets, in a scratch
# folder, where a pass would write nothing that the flow reads.
SE_TREE_CASE := $(BUILD)/se_tree_case
se-tree-check-fails: $(BUILD)/6_ties.odb
	@rm -rf $(SE_TREE_CASE); mkdir -p $(SE_TREE_CASE)/logs
	SRC=$(BUILD)/6_ties.odb OUT=$(SE_TREE_CASE)/6_se_tree_built_routed.odb \
	  $(OPENROAD) -exit -no_init -threads 1 tests/cases/se_tree_chains.tcl
	@if BUILD=$(SE_TREE_CASE) THREADS=$(THREADS) SE_TREE_REPORT=1 $(OPENROAD) -exit -no_init \
	    -threads $(THREADS) -log $(SE_TREE_CASE)/logs/report.log flow/6_se_tree.tcl \
	    > $(SE_TREE_CASE)/logs/report.out 2>&1; then \
	  echo "the tree stage's check passed the chains"; exit 1; fi
	@grep "^\[stage\]" $(SE_TREE_CASE)/logs/report.log
	@grep "endpoints miss the flow's 1 ns bound" $(SE_TREE_CASE)/logs/report.out
	@test ! -e $(SE_TREE_CASE)/6_se_tree.odb
	@echo "the tree stage's check rejected the chains, as it must"

# The placed rules on the final database: fences, chains, spares and taps
floorplan-check-final: $(BUILD)/6_final.odb
	STAGE=placed DB=$(BUILD)/6_final.odb $(CHECK) scripts/check_floorplan.tcl

# Synthesis and the flow through global placement, then the database's
# constraints as the flow reads them, its macros and its supplies. The
# modes' own files are judged by signoff's early run.
ci-flow: $(BUILD)/3_gpl.odb
	MODE=flow DB=$(BUILD)/3_gpl.odb $(CHECK) scripts/check_flow.tcl

# Show the flow check rejecting an SRAM with an open supply pin.
flow-check-fails: $(BUILD)/3_gpl.odb
	@mkdir -p $(BUILD)/logs
	@if CASE=tests/cases/open_supply.tcl MODE=flow DB=$(BUILD)/3_gpl.odb $(CHECK) scripts/check_flow.tcl \
	    > $(BUILD)/logs/flow_check_fails.log 2>&1; then \
	  echo "flow check passed an open supply pin"; exit 1; fi
	@grep "FAIL: every supply pin connected" $(BUILD)/logs/flow_check_fails.log
	@echo "flow check rejected the open supply pin, as it must"

# The whole sign-off: the design is built from a clean checkout to GDS,
# and the sign-off run starts with the project's own layout scripts and
# the hand-off views beside it, each into a log of its own that is
# printed once the run ends. The hold cell census reads the sign-off
# run's parasitics, so it comes last. SIGNOFF_FLAGS passes --record
# (write runs/signoff.csv) or --release, and RUN names the run.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/fea_dead_lane.toml
SIGNOFF_LOGS = $(BUILD)/logs/signoff
OWN_CHECKS := floorplan-check scan-shift clock-report capture-skew layout-report views ir port-edges settle scan-def
OWN_MAKE = $(MAKE) --no-print-directory -o $(BUILD)/2_floorplan.odb -o $(BUILD)/3_dpl.odb \
           -o $(BUILD)/6_final.odb -o $(BUILD)/6_final.gds

signoff: $(BUILD)/6_final.gds
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.rc
	@own() { name=$$1; shift; "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$name.rc; }; \
	own floorplan-check $(OWN_MAKE) floorplan-check floorplan-check-final & \
	own scan-shift $(OWN_MAKE) scan-shift LAYOUT_STAGE=6_final & \
	own clock-report $(OWN_MAKE) clock-report LAYOUT_STAGE=6_final & \
	own capture-skew $(OWN_MAKE) capture-skew LAYOUT_STAGE=6_final & \
	own layout-report $(OWN_MAKE) layout-report LAYOUT_STAGE=6_final & \
	own views $(OWN_MAKE) -j 3 views views-check port-edges-models RUN="$(or $(RUN),make signoff)" & \
	own ir $(OWN_MAKE) ir IR_STAGE=6_final & \
	own port-edges $(OWN_MAKE) port-edges & \
	own settle $(OWN_MAKE) settle & \
	own scan-def $(OWN_MAKE) scan-def & \
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff || status=1; \
	wait; \
	for name in $(OWN_CHECKS); do \
	  echo "== $$name ($(SIGNOFF_LOGS)/$$name.log)"; \
	  grep -v -E "^\[(INFO|WARNING) |^OpenROAD |^Features included|^This program is licensed|^Components of this program" \
	    $(SIGNOFF_LOGS)/$$name.log | tail -40; \
	  test "$$(cat $(SIGNOFF_LOGS)/$$name.rc 2>/dev/null)" = 0 || { echo "FAIL: $$name"; status=1; }; \
	done; \
	echo "== hold cell census"; \
	$(OWN_MAKE) hold-census || { echo "FAIL: hold-census"; status=1; }; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# Verification and CI

include verify.mk
include flow/views.mk
include tests/fifo_resets/fifo_resets.mk
include tests/fifo_proof/fifo_proof.mk
include tests/trace_drop/trace_drop.mk
