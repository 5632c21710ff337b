# Doppler tracker implementation

SHELL := /bin/bash
ORFS_FLOW ?= $(FLOW_HOME)
NUM_CORES ?= 8
BUILD := build/flow
DB := $(BUILD)/db
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
VIEWS := $(BUILD)/views
SNAPSHOT := $(BUILD)/rtl_snapshot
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
FLOW_TCL := flow/load.tcl flow/settings.tcl constraints/func.sdc

.PHONY: all synth floorplan pdn scan place stitch trunk detail_place clock_tree scan_order repair global_route \
	detail_route eco final picture timing check check_chain_order_bad hold_buffers path_reports check_views check_views_bad final_shares clock_report views signoff feed_points validate early \
	check_floorplan check_floorplan_bad ci clean FORCE

all: final timing check clock_report

# Stage stamps
# Each stage reruns when the content of its inputs changes, never for their dates alone.
# A stamp holds a hash of the stage's scripts and of the stamp before it.
# Synthesis hashes the RTL as committed at HEAD, so edits in the working tree never reach the flow.
define stamp
	@mkdir -p $(STAMPS)
	@{ $(1); } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

$(STAMPS)/1_synth.hash: FORCE
	$(call stamp,git rev-parse HEAD:rtl; cat flow/config.mk constraints/func.sdc)

$(STAMPS)/2_floorplan.hash: $(STAMPS)/1_synth.hash FORCE
	$(call stamp,cat $< flow/floorplan.tcl $(FLOW_TCL))

$(STAMPS)/3_pdn.hash: $(STAMPS)/2_floorplan.hash FORCE
	$(call stamp,cat $< flow/pdn.tcl $(FLOW_TCL))

$(STAMPS)/4_scan.hash: $(STAMPS)/3_pdn.hash FORCE
	$(call stamp,cat $< flow/scan_swap.tcl $(FLOW_TCL))

$(STAMPS)/5_global_place.hash: $(STAMPS)/4_scan.hash FORCE
	$(call stamp,cat $< flow/global_place.tcl $(FLOW_TCL))

$(STAMPS)/6_scan_stitch.hash: $(STAMPS)/5_global_place.hash FORCE
	$(call stamp,cat $< flow/scan_stitch.tcl $(FLOW_TCL))

$(STAMPS)/7_trunk.hash: $(STAMPS)/6_scan_stitch.hash FORCE
	$(call stamp,cat $< flow/trunk.tcl $(FLOW_TCL))

$(STAMPS)/8_detail_place.hash: $(STAMPS)/7_trunk.hash FORCE
	$(call stamp,cat $< flow/detail_place.tcl $(FLOW_TCL))

$(STAMPS)/9_clock_tree.hash: $(STAMPS)/8_detail_place.hash FORCE
	$(call stamp,cat $< flow/clock_tree.tcl flow/clock_regions.tcl $(FLOW_TCL))

$(STAMPS)/10_scan_order.hash: $(STAMPS)/9_clock_tree.hash FORCE
	$(call stamp,cat $< flow/scan_order.tcl flow/clock_regions.tcl $(FLOW_TCL))

$(STAMPS)/11_repair.hash: $(STAMPS)/10_scan_order.hash FORCE
	$(call stamp,cat $< flow/repair_timing.tcl $(FLOW_TCL))

$(STAMPS)/12_global_route.hash: $(STAMPS)/11_repair.hash FORCE
	$(call stamp,cat $< flow/global_route.tcl $(FLOW_TCL))

$(STAMPS)/13_detail_route.hash: $(STAMPS)/12_global_route.hash FORCE
	$(call stamp,cat $< flow/detail_route.tcl $(FLOW_TCL))

$(STAMPS)/14_eco.hash: $(STAMPS)/13_detail_route.hash FORCE
	$(call stamp,cat $< flow/eco.tcl flow/extract.tcl $(FLOW_TCL))

$(STAMPS)/final.hash: $(STAMPS)/14_eco.hash FORCE
	$(call stamp,cat $< flow/final.tcl $(FLOW_TCL))

# Synthesis, from a snapshot of the committed RTL
synth: $(SYNTH_DIR)/1_synth.odb

$(SYNTH_DIR)/1_synth.odb: $(STAMPS)/1_synth.hash
	rm -rf $(SNAPSHOT) && mkdir -p $(SNAPSHOT) $(LOGS)
	git archive HEAD rtl | tar -x --strip-components=1 -C $(SNAPSHOT)
	git rev-parse HEAD > $(LOGS)/rtl_commit.txt
	echo "synth: RTL of commit $$(cat $(LOGS)/rtl_commit.txt)"
	rm -f $(SYNTH_DIR)/1_*
	$(ORFS) VERILOG_FILES="$$(ls $(CURDIR)/$(SNAPSHOT)/*.v | sort | tr '\n' ' ')" synth

# Own stages, each from the previous database
floorplan: $(DB)/2_floorplan.odb
pdn: $(DB)/3_pdn.odb
scan: $(DB)/4_scan.odb
place: $(DB)/5_global_place.odb
stitch: $(DB)/6_scan_stitch.odb
trunk: $(DB)/7_trunk.odb
detail_place: $(DB)/8_detail_place.odb
clock_tree: $(DB)/9_clock_tree.odb
scan_order: $(DB)/10_scan_order.odb
repair: $(DB)/11_repair.odb
global_route: $(DB)/12_global_route.odb
detail_route: $(DB)/13_detail_route.odb
eco: $(DB)/14_eco.odb
final: $(DB)/final.gds

# Run one stage script: its input database, then the stage's own log
define stage
	@mkdir -p $(DB) $(LOGS) $(REPORTS)
	STAGE_IN=$(1) STAGE_OUT=$@ REPORTS=$(REPORTS) $(OPENROAD) $(2) 2>&1 | tee $(LOGS)/$(notdir $(basename $@)).log; exit $${PIPESTATUS[0]}
endef

$(DB)/2_floorplan.odb: $(STAMPS)/2_floorplan.hash $(SYNTH_DIR)/1_synth.odb
	$(call stage,$(SYNTH_DIR)/1_synth.odb,flow/floorplan.tcl)

$(DB)/3_pdn.odb: $(STAMPS)/3_pdn.hash $(DB)/2_floorplan.odb
	$(call stage,$(DB)/2_floorplan.odb,flow/pdn.tcl)

$(DB)/4_scan.odb: $(STAMPS)/4_scan.hash $(DB)/3_pdn.odb
	$(call stage,$(DB)/3_pdn.odb,flow/scan_swap.tcl)

$(DB)/5_global_place.odb: $(STAMPS)/5_global_place.hash $(DB)/4_scan.odb
	$(call stage,$(DB)/4_scan.odb,flow/global_place.tcl)

$(DB)/6_scan_stitch.odb: $(STAMPS)/6_scan_stitch.hash $(DB)/5_global_place.odb
	$(call stage,$(DB)/5_global_place.odb,flow/scan_stitch.tcl)

$(DB)/7_trunk.odb: $(STAMPS)/7_trunk.hash $(DB)/6_scan_stitch.odb
	$(call stage,$(DB)/6_scan_stitch.odb,flow/trunk.tcl)

$(DB)/8_detail_place.odb: $(STAMPS)/8_detail_place.hash $(DB)/7_trunk.odb
	$(call stage,$(DB)/7_trunk.odb,flow/detail_place.tcl)

$(DB)/9_clock_tree.odb: $(STAMPS)/9_clock_tree.hash $(DB)/8_detail_place.odb
	$(call stage,$(DB)/8_detail_place.odb,flow/clock_tree.tcl)

$(DB)/10_scan_order.odb: $(STAMPS)/10_scan_order.hash $(DB)/9_clock_tree.odb
	$(call stage,$(DB)/9_clock_tree.odb,flow/scan_order.tcl)

$(DB)/11_repair.odb: $(STAMPS)/11_repair.hash $(DB)/10_scan_order.odb
	$(call stage,$(DB)/10_scan_order.odb,flow/repair_timing.tcl)

$(DB)/12_global_route.odb: $(STAMPS)/12_global_route.hash $(DB)/11_repair.odb
	$(call stage,$(DB)/11_repair.odb,flow/global_route.tcl)

$(DB)/13_detail_route.odb: $(STAMPS)/13_detail_route.hash $(DB)/12_global_route.odb
	$(call stage,$(DB)/12_global_route.odb,flow/detail_route.tcl)

# Fill, the final database and its GDS
# The SRAMs have no layout, so their cells stay empty in the GDS.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
STREAM_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(DB)/14_eco.odb: $(STAMPS)/14_eco.hash $(DB)/13_detail_route.odb
	STAGE_IN=$(DB)/13_detail_route.odb SPEF_OUT=$(DB)/13_detail_route.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/14_extract.log; exit $${PIPESTATUS[0]}
	STAGE_IN=$(DB)/13_detail_route.odb STAGE_OUT=$@ SPEF=$(DB)/13_detail_route.spef REPORTS=$(REPORTS) \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/14_eco.log; exit $${PIPESTATUS[0]}

$(DB)/final.gds: $(STAMPS)/final.hash $(DB)/14_eco.odb
	$(call stage,$(DB)/14_eco.odb,flow/final.tcl)
	@mkdir -p $(BUILD)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/objects/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(DB)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=doppler_tracker -rd in_def=$(DB)/final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/objects/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/stream.log; exit $${PIPESTATUS[0]}

# Picture of the final layout, metal layers only
picture: runs/layout.png

runs/layout.png: $(DB)/final.gds flow/layout_picture.py
	klayout -zz -rd gds=$(DB)/final.gds -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd shown=20,30,40,50,60,70 \
	  -rd picture=$@ -rd width=900 -rd height=660 -r flow/layout_picture.py

# Parasitics of the routed layout, extracted once for the reports and views
$(DB)/final.spef: $(DB)/final.gds flow/extract.tcl flow/load.tcl
	STAGE_IN=$(DB)/final.odb SPEF_OUT=$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/extract.log; exit $${PIPESTATUS[0]}

# Timing at SS and FF in both modes, one corner a session
timing: $(foreach mode,func shift,$(foreach corner,SS FF,$(REPORTS)/timing_$(mode)_$(corner).txt))

$(REPORTS)/timing_%.txt: $(DB)/final.spef constraints/func.sdc constraints/shift.sdc flow/timing.tcl
	STAGE_IN=$(DB)/final.odb SPEF=$(DB)/final.spef MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT=$@ \
	  $(OPENROAD) flow/timing.tcl 2>&1 | tee $(LOGS)/timing_$*.log; exit $${PIPESTATUS[0]}

# Clock tree limits at SS and FF in both modes, and clock slew at TT
clock_report: $(DB)/final.spef
	@status=0; \
	for run in func:SS func:FF func:TT shift:SS shift:FF shift:TT; do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  STAGE_IN=$(DB)/final.odb SPEF=$(DB)/final.spef MODE=$$mode CORNER=$$corner REPORT=$(REPORTS)/clock_$${mode}_$$corner.txt \
	    $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_$${mode}_$$corner.log 2>&1 || status=1; \
	  tail -n 1 $(REPORTS)/clock_$${mode}_$$corner.txt 2>/dev/null || { echo "FAIL $$mode $$corner: no report"; status=1; }; \
	done; exit $$status

# Worst paths at SS and FF, and the root gates' latencies and enable slack in func at every corner
path_reports: $(DB)/final.spef
	@status=0; \
	for run in func:SS func:FF shift:FF; do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  STAGE_IN=$(DB)/final.odb SPEF=$(DB)/final.spef MODE=$$mode CORNER=$$corner REPORT=$(REPORTS)/worst_paths_$${mode}_$$corner.txt \
	    $(OPENROAD) scripts/worst_paths.tcl > $(LOGS)/worst_paths_$${mode}_$$corner.log 2>&1 || { echo "FAIL worst paths $$mode $$corner"; status=1; }; \
	done; \
	for corner in SS TT FF; do \
	  STAGE_IN=$(DB)/final.odb SPEF=$(DB)/final.spef MODE=func CORNER=$$corner REPORT=$(REPORTS)/gates_func_$$corner.txt \
	    $(OPENROAD) scripts/gate_report.tcl > $(LOGS)/gates_func_$$corner.log 2>&1 || { echo "FAIL gate report $$corner"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "path reports: written under $(REPORTS)"; exit $$status

# Floorplan and chain order once the chains follow the clock leaves, gating and Vt on the placed database
check: $(DB)/8_detail_place.odb $(DB)/10_scan_order.odb
	FLOORPLAN=$(DB)/2_floorplan.odb PLACED=$(DB)/10_scan_order.odb $(OPENROAD) scripts/check_floorplan.tcl
	STAGE_IN=$(DB)/8_detail_place.odb $(OPENROAD) scripts/gated_share.tcl
	STAGE_IN=$(DB)/8_detail_place.odb $(OPENROAD) scripts/slvt_share.tcl

# The chains as stitched by stripes, before the clock tree, must fail the chain order items
check_chain_order_bad: $(DB)/9_clock_tree.odb
	@if FLOORPLAN=$(DB)/2_floorplan.odb PLACED=$< $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/chain_order_bad.log 2>&1; then \
	  echo "chain order: the check passed the chains stitched by stripes"; exit 1; fi
	grep -E "^FAIL chain_" $(LOGS)/chain_order_bad.log

# Hold buffers by class on the final layout, with a bound on those that serve shift paths
MAX_SHIFT_HOLD_BUFFERS := 100
hold_buffers: $(DB)/final.gds
	STAGE_IN=$(DB)/final.odb MAX_SHIFT=$(MAX_SHIFT_HOLD_BUFFERS) $(OPENROAD) scripts/hold_buffers.tcl

# Gated share and SLVT share of the final layout, after every repair
final_shares: $(DB)/final.gds
	STAGE_IN=$(DB)/final.odb $(OPENROAD) scripts/gated_share.tcl
	STAGE_IN=$(DB)/final.odb $(OPENROAD) scripts/slvt_share.tcl

check_floorplan: $(DB)/5_global_place.odb
	FLOORPLAN=$(DB)/2_floorplan.odb PLACED=$< $(OPENROAD) scripts/check_floorplan.tcl

check_floorplan_bad:
	FLOORPLAN=tests/cases/floorplan_bad/floorplan.def PLACED=tests/cases/floorplan_bad/floorplan.def \
	  SETTINGS=tests/cases/floorplan_bad/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl

# Hand-off views: GDS, abstract, timing models, netlist, parasitics and constraints
views: $(DB)/final.spef flow/views.tcl
	@mkdir -p $(VIEWS)
	cp $(DB)/final.gds $(VIEWS)/doppler_tracker.gds
	for mode in func shift; do cp constraints/$$mode.sdc $(VIEWS)/doppler_tracker_$$mode.sdc; done
	STAGE_IN=$(DB)/final.odb SPEF=$(DB)/final.spef VIEWS=$(VIEWS) CORNER=SS $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_SS.log; exit $${PIPESTATUS[0]}
	STAGE_IN=$(DB)/final.odb SPEF=$(DB)/final.spef VIEWS=$(VIEWS) CORNER=FF $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_FF.log; exit $${PIPESTATUS[0]}

# The views as chip integration reads them, and the same check on views broken on purpose
check_views: $(DB)/final.spef
	scripts/check_views.sh $(VIEWS) $(DB)/final.odb $(DB)/final.spef

check_views_bad: $(DB)/final.spef
	@if scripts/check_views.sh --bad $(VIEWS) $(DB)/final.odb $(DB)/final.spef > $(LOGS)/check_views_bad.log 2>&1; then \
	  echo "views: the check passed the broken views"; exit 1; fi
	grep -E "^FAIL (pin sides|model FF clocks)" $(LOGS)/check_views_bad.log

# Full sign-off: a clean clone of HEAD built to GDS and views, the sign-off command on it and the
# project's own scripts on its layout. The lock is compared in this checkout, since the clone has no
# locked copy beside it. Sign-off runs beside the scripts; make itself runs one target at a time in
# the clone, so that no two makes share its stage stamps. SIGNOFF_FLAGS=--release gives the release bars.
CLEAN := $(BUILD)/clean
SIGNOFF_FLAGS ?=

signoff:
	rm -rf $(CLEAN) && git clone -q $(CURDIR) $(CLEAN)
	$(MAKE) -C $(CLEAN) final views
	@status=0; \
	signoff run signoff/doppler_tracker.toml --only lock --out $(BUILD)/signoff-lock || status=1; \
	cd $(CLEAN); \
	signoff run signoff/doppler_tracker.toml $(SIGNOFF_FLAGS) --out build/flow/signoff-full > build/flow/signoff-full.log 2>&1 & \
	full=$$!; \
	$(MAKE) clock_report || status=1; \
	$(MAKE) check check_chain_order_bad final_shares hold_buffers path_reports || status=1; \
	scripts/scan_shift.sh $(DB)/final.odb || status=1; \
	scripts/power_ratio.sh $(DB)/final.odb $(DB)/final.spef || status=1; \
	$(MAKE) check_views check_views_bad || status=1; \
	wait $$full || status=1; tail -n 40 build/flow/signoff-full.log; \
	echo "signoff: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL ), in $(CLEAN)"; \
	exit $$status

# Feed points of the sign-off configuration, from the power grid
feed_points: $(DB)/3_pdn.odb
	STAGE_IN=$< $(OPENROAD) flow/feed_points.tcl

# Sign-off configuration and the early checks on the placed database
validate:
	signoff validate signoff/doppler_tracker.toml

early: $(DB)/8_detail_place.odb
	signoff run signoff/doppler_tracker.toml --early $< --out $(BUILD)/signoff-early

ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/db $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/results $(BUILD)/objects $(VIEWS)
