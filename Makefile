# Doppler tracker implementation

SHELL := /bin/bash
ORFS_FLOW ?= $(FLOW_HOME)
NUM_CORES ?= 8
BUILD := build/flow
DB := $(BUILD)/db
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
SYNTH_DIR := $(BUILD)/results/asap7/doppler_tracker/base

# The platform sets DONT_USE_CELLS with '=', so only the command line can add to it.
# DFFHQx4 has no scan twin, so synthesis must map every flop to DFFHQN.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS := $(MAKE) -C $(ORFS_FLOW) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

OPENROAD := /usr/bin/time -f "elapsed %e s, peak memory %M KB" openroad -no_init -no_splash -threads $(NUM_CORES) -exit

VERILOG_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))
export VERILOG_FILES
FLOW_TCL := flow/load.tcl flow/settings.tcl constraints/func.sdc

.PHONY: all synth floorplan pdn scan place stitch trunk detail_place timing check feed_points validate early clean

all: timing check

# Synthesis
synth: $(SYNTH_DIR)/1_synth.odb

$(SYNTH_DIR)/1_synth.odb: $(VERILOG_FILES) flow/config.mk constraints/func.sdc
	$(ORFS) synth

# Own stages, each from the previous database
floorplan: $(DB)/2_floorplan.odb
pdn: $(DB)/3_pdn.odb
scan: $(DB)/4_scan.odb
place: $(DB)/5_global_place.odb
stitch: $(DB)/6_scan_stitch.odb
trunk: $(DB)/7_trunk.odb
detail_place: $(DB)/8_detail_place.odb

$(DB)/2_floorplan.odb: $(SYNTH_DIR)/1_synth.odb flow/floorplan.tcl $(FLOW_TCL)
	@mkdir -p $(DB) $(LOGS) $(REPORTS)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log; exit $${PIPESTATUS[0]}

$(DB)/3_pdn.odb: $(DB)/2_floorplan.odb flow/pdn.tcl $(FLOW_TCL)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log; exit $${PIPESTATUS[0]}

$(DB)/4_scan.odb: $(DB)/3_pdn.odb flow/scan_swap.tcl $(FLOW_TCL)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/4_scan.log; exit $${PIPESTATUS[0]}

$(DB)/5_global_place.odb: $(DB)/4_scan.odb flow/global_place.tcl $(FLOW_TCL)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/5_global_place.log; exit $${PIPESTATUS[0]}

$(DB)/6_scan_stitch.odb: $(DB)/5_global_place.odb flow/scan_stitch.tcl $(FLOW_TCL)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/6_scan_stitch.log; exit $${PIPESTATUS[0]}

$(DB)/7_trunk.odb: $(DB)/6_scan_stitch.odb flow/trunk.tcl $(FLOW_TCL)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/trunk.tcl 2>&1 | tee $(LOGS)/7_trunk.log; exit $${PIPESTATUS[0]}

$(DB)/8_detail_place.odb: $(DB)/7_trunk.odb flow/detail_place.tcl $(FLOW_TCL)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/8_detail_place.log; exit $${PIPESTATUS[0]}

# Timing at SS in both modes
timing: $(REPORTS)/timing_func.txt $(REPORTS)/timing_shift.txt

$(REPORTS)/timing_%.txt: $(DB)/8_detail_place.odb constraints/%.sdc flow/timing.tcl $(FLOW_TCL)
	STAGE_IN=$< MODE=$* REPORT=$@ $(OPENROAD) flow/timing.tcl 2>&1 | tee $(LOGS)/timing_$*.log; exit $${PIPESTATUS[0]}

# Floorplan, gating and Vt checks on the placed database
check: $(DB)/8_detail_place.odb
	FLOORPLAN=$(DB)/2_floorplan.odb PLACED=$< $(OPENROAD) scripts/check_floorplan.tcl
	STAGE_IN=$< $(OPENROAD) scripts/gated_share.tcl
	STAGE_IN=$< $(OPENROAD) scripts/slvt_share.tcl

# Feed points of the sign-off configuration, from the power grid
feed_points: $(DB)/3_pdn.odb
	STAGE_IN=$< $(OPENROAD) flow/feed_points.tcl

# Sign-off configuration and the early checks on the placed database
validate:
	signoff validate signoff/doppler_tracker.toml

early: $(DB)/8_detail_place.odb
	signoff run signoff/doppler_tracker.toml --early $< --out $(BUILD)/signoff-early

clean:
	rm -rf $(BUILD)/db $(BUILD)/logs $(BUILD)/reports $(BUILD)/results $(BUILD)/objects
