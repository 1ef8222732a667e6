# Dorado-FEA build

SHELL    := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
THREADS  := 8
BUILD    ?= build/flow

.PHONY: all synth floorplan place cts route final ir clocks early signoff signoff-release-1.1 signoff-release-1.2 \
        signoff-spares-step signoff-release-1.3 signoff-release-1.4 signoff-release-1.5 \
        floorplan-check floorplan-check-fails fence-check-fails ci-flow flow-check-fails clean-flow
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

$(eval $(call flow_stage,4_cts,$(BUILD)/3_dpl.odb,$(SDC) $(SHIFT_SDC) flow/shift_hold.tcl flow/band.tcl))
$(eval $(call flow_stage,5_grt,$(BUILD)/4_cts.odb,$(SDC) flow/band.tcl))
$(eval $(call flow_stage,5_drt,$(BUILD)/5_grt.odb,))
$(eval $(call flow_stage,6_eco,$(BUILD)/5_drt.odb,$(SDC) $(SHIFT_SDC) flow/extract.tcl flow/shift_hold.tcl flow/band.tcl flow/clock_slew.tcl))
$(eval $(call flow_stage,6_eco2,$(BUILD)/6_eco.odb,$(SDC) $(SHIFT_SDC) flow/extract.tcl flow/shift_hold.tcl flow/band.tcl flow/clock_slew.tcl flow/6_eco.tcl))
$(eval $(call flow_stage,6_slew,$(BUILD)/6_eco2.odb,flow/extract.tcl))
$(eval $(call flow_stage,6_final,$(BUILD)/6_slew.odb,))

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
	signoff run signoff/fea.toml --early $(BUILD)/3_dpl.odb --out $(BUILD)/signoff_early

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

# The whole sign-off. The releases' databases are built one after another
# from a clean checkout (release 1.1, then eco/port_slew/port_slew.mk,
# eco/eco.mk, eco/flush_edge/flush_edge.mk and
# eco/hold_recovery/hold_recovery.mk), and each release's
# sign-off run and own checks start as soon as its database is written,
# beside the next step. Each part writes a log of its own, printed in
# order at the end, and make signoff fails if any part fails.
# SIGNOFF_FLAGS passes --record (write runs/signoff.csv) or --release.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
# Parts that may run at once; a part waits for one of them to end. Each
# part runs a sign-off on SIGNOFF_CORES cores with its own checks beside it.
SIGNOFF_PARTS_AT_ONCE ?= 6
SIGNOFF ?= signoff
SIGNOFF_LOGS = $(BUILD)/logs/signoff
SIGNOFF_PARTS := release_1.1 release_1.2 spares release_1.3 release_1.4 release_1.5
OWN_CHECKS := floorplan-check scan-shift clock-report capture-skew layout-report views ir

# A make started beside others takes the databases that the chain has
# built as they are, or each would rewrite the same stage stamps at once.
# Each part streams its own GDS, which no later step reads.
keep_dbs = $(foreach folder,$(1),-o $(folder)/6_final.odb -o $(folder)/6_final.gds)
RELEASE_FOLDERS = $(BUILD) $(ECO_FINAL) $(SPARES_FINAL) $(METAL_FINAL) $(FLUSH_FINAL) $(HOLD_FINAL)
GDS_MAKE = $(MAKE) --no-print-directory $(foreach folder,$(RELEASE_FOLDERS),-o $(folder)/6_final.odb)
OWN_MAKE = $(MAKE) --no-print-directory -o $(BUILD)/2_floorplan.odb -o $(BUILD)/3_dpl.odb \
           $(call keep_dbs,$(BUILD))
PART_MAKE = $(MAKE) --no-print-directory SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" RUN="$(RUN)" \
            $(call keep_dbs,$(RELEASE_FOLDERS))
CHAIN_MAKE = $(MAKE) --no-print-directory

signoff: $(BUILD)/6_final.odb
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.rc $(SIGNOFF_LOGS)/part_*.log
	@$(OWN_MAKE) $(BUILD)/views/fea.lef
	@note() { echo "[$$(date '+%F %T')] $$*"; }; \
	part() { name=$$1; shift; \
	  while [ "$$(jobs -rp | wc -l)" -ge $(SIGNOFF_PARTS_AT_ONCE) ]; do sleep 20; done; \
	  note "$$name: sign-off and own checks started"; \
	  { "$$@" > $(SIGNOFF_LOGS)/part_$$name.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/part_$$name.rc; \
	    note "$$name: sign-off and own checks ended"; } & }; \
	step() { note "$$1: database"; shift; "$$@"; }; \
	status=0; \
	part release_1.1 $(PART_MAKE) signoff-release-1.1 && \
	step release_1.2 $(CHAIN_MAKE) $(call keep_dbs,$(BUILD)) $(ECO_FINAL)/6_final.odb && \
	part release_1.2 $(PART_MAKE) signoff-release-1.2 && \
	step spares $(CHAIN_MAKE) $(call keep_dbs,$(BUILD) $(ECO_FINAL)) $(SPARES_FINAL)/6_final.odb && \
	part spares $(PART_MAKE) signoff-spares-step && \
	step release_1.3 $(CHAIN_MAKE) $(call keep_dbs,$(BUILD) $(ECO_FINAL) $(SPARES_FINAL)) $(METAL_FINAL)/6_final.odb && \
	part release_1.3 $(PART_MAKE) signoff-release-1.3 && \
	step release_1.4 $(CHAIN_MAKE) $(call keep_dbs,$(BUILD) $(ECO_FINAL) $(SPARES_FINAL) $(METAL_FINAL)) \
	  $(FLUSH_FINAL)/6_final.odb $(FLUSH_BUILD)/1_synth.v && \
	part release_1.4 $(PART_MAKE) signoff-release-1.4 && \
	step release_1.5 $(CHAIN_MAKE) $(call keep_dbs,$(BUILD) $(ECO_FINAL) $(SPARES_FINAL) $(METAL_FINAL) $(FLUSH_FINAL)) \
	  $(HOLD_FINAL)/6_final.odb && \
	part release_1.5 $(PART_MAKE) signoff-release-1.5 || \
	  { note "FAIL: a database step failed, and the chain stopped there"; status=1; }; \
	wait; \
	for name in $(SIGNOFF_PARTS); do \
	  echo "== $$name ($(SIGNOFF_LOGS)/part_$$name.log)"; \
	  cat $(SIGNOFF_LOGS)/part_$$name.log 2>/dev/null; \
	  test "$$(cat $(SIGNOFF_LOGS)/part_$$name.rc 2>/dev/null)" = 0 || { echo "FAIL: $$name"; status=1; }; \
	done; \
	exit $$status

# Release 1.1's sign-off, and beside it the own checks of its layout and
# views, each into a log of its own that is printed once the run ends
signoff-release-1.1:
	@$(GDS_MAKE) $(BUILD)/6_final.gds
	@mkdir -p $(SIGNOFF_LOGS)
	@own() { name=$$1; shift; "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$name.rc; }; \
	own floorplan-check $(OWN_MAKE) floorplan-check & \
	own scan-shift $(OWN_MAKE) scan-shift LAYOUT_STAGE=6_final & \
	own clock-report $(OWN_MAKE) clock-report LAYOUT_STAGE=6_final & \
	own capture-skew $(OWN_MAKE) capture-skew LAYOUT_STAGE=6_final & \
	own layout-report $(OWN_MAKE) layout-report LAYOUT_STAGE=6_final & \
	own views $(OWN_MAKE) -j 3 views views-check RUN="$(or $(RUN),make signoff)" & \
	own ir $(OWN_MAKE) ir IR_STAGE=6_final & \
	status=0; \
	$(SIGNOFF) run signoff/fea.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff || status=1; \
	wait; \
	for name in $(OWN_CHECKS); do \
	  echo "== $$name ($(SIGNOFF_LOGS)/$$name.log)"; \
	  grep -v -E "^\[(INFO|WARNING) |^OpenROAD |^Features included|^This program is licensed|^Components of this program" \
	    $(SIGNOFF_LOGS)/$$name.log | tail -40; \
	  test "$$(cat $(SIGNOFF_LOGS)/$$name.rc 2>/dev/null)" = 0 || { echo "FAIL: $$name"; status=1; }; \
	done; \
	exit $$status

# The ECO releases' parts: sign-off, views and own layout scripts
signoff-release-1.2:
	@$(GDS_MAKE) $(ECO_FINAL)/6_final.gds
	@status=0; \
	$(PART_MAKE) signoff-port-slew || status=1; \
	$(PART_MAKE) eco-own-checks ECO_CHECK_FOLDER=$(ECO_FINAL) || status=1; \
	exit $$status

signoff-spares-step:
	@$(GDS_MAKE) $(SPARES_FINAL)/6_final.gds
	@status=0; \
	$(PART_MAKE) signoff-spares || status=1; \
	$(PART_MAKE) eco-own-checks ECO_CHECK_FOLDER=$(SPARES_FINAL) || status=1; \
	exit $$status

signoff-release-1.3:
	@$(GDS_MAKE) $(METAL_FINAL)/6_final.gds
	@status=0; \
	$(PART_MAKE) signoff-metal-slew || status=1; \
	$(PART_MAKE) eco-own-checks ECO_CHECK_FOLDER=$(METAL_FINAL) || status=1; \
	$(PART_MAKE) eco-settle || status=1; \
	exit $$status

signoff-release-1.4:
	@$(GDS_MAKE) $(FLUSH_FINAL)/6_final.gds
	@$(PART_MAKE) signoff-flush-edge

signoff-release-1.5:
	@$(GDS_MAKE) $(HOLD_FINAL)/6_final.gds
	@$(PART_MAKE) signoff-hold-recovery

clean-flow:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# Verification and CI

include verify.mk
include flow/views.mk
include eco/port_slew/port_slew.mk
include eco/eco.mk
include eco/flush_edge/flush_edge.mk
include eco/hold_recovery/hold_recovery.mk
include tests/fifo_resets/fifo_resets.mk
include tests/fifo_proof/fifo_proof.mk
include tests/trace_drop/trace_drop.mk
