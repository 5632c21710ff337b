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

# Full sign-off: a clean clone of HEAD built to GDS and views, release 1.0 and the 1.1 ECO on it,
# the sign-off command on both and the project's own scripts on both layouts.
# The lock is compared in this checkout, since the clone has no locked copy beside it.
# Sign-off runs beside the builds; make itself runs one target at a time in the clone, so that no two
# makes share its stage stamps. SIGNOFF_FLAGS=--release gives the release bars.
CLEAN := $(BUILD)/clean
SIGNOFF_FLAGS ?=

signoff:
	rm -rf $(CLEAN) && git clone -q $(CURDIR) $(CLEAN)
	$(MAKE) -C $(CLEAN) final views
	@status=0; \
	for config in doppler_tracker doppler_tracker_eco; do \
	  signoff run signoff/$$config.toml --only lock --out $(BUILD)/signoff-lock-$$config || status=1; \
	done; \
	cd $(CLEAN); \
	signoff run signoff/doppler_tracker.toml $(SIGNOFF_FLAGS) --out build/flow/signoff-full > build/flow/signoff-full.log 2>&1 & \
	full=$$!; \
	$(MAKE) eco_final eco_views || status=1; \
	wait $$full || status=1; tail -n 40 build/flow/signoff-full.log; \
	(cd $(ECO_SRC) && signoff run signoff/doppler_tracker_eco.toml $(SIGNOFF_FLAGS) --out build/signoff-eco) > build/flow/signoff-eco.log 2>&1 & \
	eco=$$!; \
	$(MAKE) clock_report || status=1; \
	$(MAKE) check check_chain_order_bad final_shares hold_buffers path_reports || status=1; \
	scripts/scan_shift.sh $(DB)/final.odb || status=1; \
	scripts/power_ratio.sh $(DB)/final.odb $(DB)/final.spef || status=1; \
	$(MAKE) check_views check_views_bad || status=1; \
	$(MAKE) eco_scripts || status=1; \
	wait $$eco || status=1; tail -n 40 build/flow/signoff-eco.log; \
	echo "signoff: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL ), 1.0 and 1.1, in $(CLEAN)"; \
	exit $$status

# Release 1.1: the sticky loss-of-lock flag, as a functional ECO on the routed 1.0 database.
# The patched project is a copy of HEAD under build/eco/src with its own build folder,
# so that its bench, RTL and cases are read from one root, as sign-off reads them.
ECO_SRC := build/eco/src
ECO_OUT := $(ECO_SRC)/build/eco
ECO_SYNTH := $(ECO_SRC)/build/synth
ECO_NETLIST := $(ECO_SYNTH)/results/asap7/doppler_tracker/base/1_2_yosys.v
ECO_LIBS := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,L R SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib.gz))) \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
ECO_RUN = STAGE_IN=$(1) STAGE_OUT=$(2) REPORTS=$(ECO_OUT)/reports ECO_PATCH=$(ECO_OUT)/diff/patch.tcl \
	ECO_REPORT=$(ECO_OUT)/$(notdir $(basename $(2))).txt

.PHONY: eco_src eco_synth eco_diff eco_final eco_views eco_picture eco_scripts eco_signoff

$(STAMPS)/eco_src.hash: FORCE
	$(call stamp,git rev-parse HEAD^{tree})

# Apply the patch to a copy of the committed project, keeping the copy's build folder
eco_src: $(ECO_SRC)/build/patched
$(ECO_SRC)/build/patched: $(STAMPS)/eco_src.hash eco/lock_lost.patch
	mkdir -p $(ECO_SRC)/build && find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git archive HEAD | tar -x -C $(ECO_SRC)
	cd $(ECO_SRC) && patch -p1 --forward --no-backup-if-mismatch < eco/lock_lost.patch
	git rev-parse HEAD > $@

# Synthesize the patched RTL with the 1.0 settings, again only when the patched RTL changes
$(ECO_SRC)/build/rtl.hash: $(ECO_SRC)/build/patched
	$(call stamp,cat $(ECO_SRC)/rtl/*.v flow/config.mk constraints/func.sdc)

eco_synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_SRC)/build/rtl.hash
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	$(MAKE) -C $(ORFS_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_SYNTH) \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  VERILOG_FILES="$$(ls $(CURDIR)/$(ECO_SRC)/rtl/*.v | sort | tr '\n' ' ')" synth

# Find the changed cones
eco_diff: $(ECO_OUT)/diff/patch.tcl
$(ECO_OUT)/diff/patch.tcl: $(ECO_NETLIST) $(SYNTH_DIR)/1_synth.odb eco/cone_diff.py eco/netlist_json.sh
	@mkdir -p $(ECO_OUT)/diff
	eco/netlist_json.sh $(SYNTH_DIR)/1_2_yosys.v $(ECO_OUT)/diff/old.json
	eco/netlist_json.sh $(ECO_NETLIST) $(ECO_OUT)/diff/new.json
	python3 eco/cone_diff.py $(ECO_OUT)/diff/old.json $(ECO_OUT)/diff/new.json $(ECO_OUT)/diff $(ECO_LIBS)

# Apply the cones to the routed 1.0 database, then repair only the ECO's paths on extracted wires
$(ECO_OUT)/1_apply.odb: $(ECO_OUT)/diff/patch.tcl $(DB)/final.gds eco/apply.tcl eco/note.tcl eco/shapes.tcl $(FLOW_TCL)
	@mkdir -p $(ECO_OUT)/reports $(ECO_SRC)/build/start
	cp $(DB)/final.odb $(ECO_SRC)/build/start/final.odb
	$(call ECO_RUN,$(DB)/final.odb,$@) $(OPENROAD) eco/apply.tcl 2>&1 | tee $(ECO_OUT)/1_apply.log; exit $${PIPESTATUS[0]}

# Put back the 1.0 wiring of the neighbours that the router changed, in rounds, each in a session of
# its own (eco/restore.tcl): round 0 restores every such neighbour, and each later round gives the
# ECO'd wiring back to those that the previous round's check names; until a check names no restored
# net (at most six rounds)
ECO_RESTORE_ROUNDS := 0 1 2 3 4 5
$(ECO_OUT)/2_route.odb: $(ECO_OUT)/1_apply.odb eco/restore.tcl eco/restore_nets.py eco/check.tcl eco/shapes.tcl
	@in=$<; for round in $(ECO_RESTORE_ROUNDS); do \
	  out=$(ECO_OUT)/2_restore_round$$round.odb; \
	  STAGE_IN=$$in STAGE_OUT=$$out REPORTS=$(ECO_OUT)/reports ROUND=$$round OLD_DEF=$(DB)/final.def \
	    ECO_REPORT=$(ECO_OUT)/2_restore_round$$round.txt $(OPENROAD) eco/restore.tcl > $(ECO_OUT)/2_restore_round$$round.log 2>&1 || \
	    { tail -n 20 $(ECO_OUT)/2_restore_round$$round.log; exit 1; }; \
	  grep -E "^eco (restore: round|check:)" $(ECO_OUT)/2_restore_round$$round.log; \
	  in=$$out; \
	  if grep -q "^round $$round: the check names no restored net" $(ECO_OUT)/2_restore_round$$round.txt; then \
	    cp $$out $@ && cp $(ECO_OUT)/2_restore_round$${round}_touched.tcl $(ECO_OUT)/2_route_touched.tcl && exit 0; \
	  fi; \
	done; echo "eco: the check still names a restored net after round $$round"; exit 1

$(ECO_OUT)/2_route.spef: $(ECO_OUT)/2_route.odb flow/extract.tcl
	STAGE_IN=$< SPEF_OUT=$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_OUT)/2_route_extract.log; exit $${PIPESTATUS[0]}

$(ECO_OUT)/final.odb: $(ECO_OUT)/2_route.spef eco/repair.tcl
	$(call ECO_RUN,$(ECO_OUT)/2_route.odb,$@) SPEF=$(ECO_OUT)/2_route.spef \
	  $(OPENROAD) eco/repair.tcl 2>&1 | tee $(ECO_OUT)/final.log; exit $${PIPESTATUS[0]}

# Stream, extract and write the 1.1 views as for 1.0
$(ECO_OUT)/final.gds: $(ECO_OUT)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_OUT)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(ECO_OUT)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=doppler_tracker -rd in_def=$(ECO_OUT)/final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_OUT)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_OUT)/stream.log; exit $${PIPESTATUS[0]}

$(ECO_OUT)/final.spef: $(ECO_OUT)/final.gds
	STAGE_IN=$(ECO_OUT)/final.odb SPEF_OUT=$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_OUT)/extract.log; exit $${PIPESTATUS[0]}

eco_final: $(ECO_OUT)/final.spef

eco_views: $(ECO_OUT)/final.spef flow/views.tcl
	@mkdir -p $(ECO_OUT)/views
	cp $(ECO_OUT)/final.gds $(ECO_OUT)/views/doppler_tracker.gds
	for mode in func shift; do cp constraints/$$mode.sdc $(ECO_OUT)/views/doppler_tracker_$$mode.sdc; done
	for corner in SS FF; do \
	  STAGE_IN=$(ECO_OUT)/final.odb SPEF=$(ECO_OUT)/final.spef VIEWS=$(ECO_OUT)/views CORNER=$$corner \
	    $(OPENROAD) flow/views.tcl > $(ECO_OUT)/views_$$corner.log 2>&1 || exit 1; \
	done

eco_picture: runs/layout_1_1.png
runs/layout_1_1.png: $(ECO_OUT)/final.gds eco/picture.py
	klayout -zz -rd gds=$(ECO_OUT)/final.gds -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd shown=20,30,40,50,60,70 \
	  -rd def_file=$(ECO_OUT)/final.def -rd picture=$@ -rd width=900 -rd height=660 -r eco/picture.py

# Every own script on the 1.1 layout
ECO_LOGS := $(ECO_OUT)/logs
eco_scripts: $(ECO_OUT)/final.spef
	@mkdir -p $(ECO_LOGS) $(ECO_OUT)/reports
	@status=0; \
	for run in func:SS func:FF func:TT shift:SS shift:FF shift:TT; do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  STAGE_IN=$(ECO_OUT)/final.odb SPEF=$(ECO_OUT)/final.spef MODE=$$mode CORNER=$$corner \
	    REPORT=$(ECO_OUT)/reports/clock_$${mode}_$$corner.txt \
	    $(OPENROAD) scripts/clock_report.tcl > $(ECO_LOGS)/clock_$${mode}_$$corner.log 2>&1 || status=1; \
	  tail -n 1 $(ECO_OUT)/reports/clock_$${mode}_$$corner.txt 2>/dev/null || { echo "FAIL $$mode $$corner: no report"; status=1; }; \
	done; \
	FLOORPLAN=$(DB)/2_floorplan.odb PLACED=$(ECO_OUT)/final.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	STAGE_IN=$(ECO_OUT)/final.odb $(OPENROAD) scripts/gated_share.tcl || status=1; \
	STAGE_IN=$(ECO_OUT)/final.odb $(OPENROAD) scripts/slvt_share.tcl || status=1; \
	STAGE_IN=$(ECO_OUT)/final.odb MAX_SHIFT=$(MAX_SHIFT_HOLD_BUFFERS) $(OPENROAD) scripts/hold_buffers.tcl || status=1; \
	for run in func:SS func:FF shift:FF; do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  STAGE_IN=$(ECO_OUT)/final.odb SPEF=$(ECO_OUT)/final.spef MODE=$$mode CORNER=$$corner \
	    REPORT=$(ECO_OUT)/reports/worst_paths_$${mode}_$$corner.txt \
	    $(OPENROAD) scripts/worst_paths.tcl > $(ECO_LOGS)/worst_paths_$${mode}_$$corner.log 2>&1 || { echo "FAIL worst paths $$mode $$corner"; status=1; }; \
	done; \
	for corner in SS TT FF; do \
	  STAGE_IN=$(ECO_OUT)/final.odb SPEF=$(ECO_OUT)/final.spef MODE=func CORNER=$$corner \
	    REPORT=$(ECO_OUT)/reports/gates_func_$$corner.txt \
	    $(OPENROAD) scripts/gate_report.tcl > $(ECO_LOGS)/gates_func_$$corner.log 2>&1 || { echo "FAIL gate report $$corner"; status=1; }; \
	done; \
	scripts/scan_shift.sh $(ECO_OUT)/final.odb || status=1; \
	scripts/power_ratio.sh $(ECO_OUT)/final.odb $(ECO_OUT)/final.spef || status=1; \
	scripts/check_views.sh $(ECO_OUT)/views $(ECO_OUT)/final.odb $(ECO_OUT)/final.spef || status=1; \
	echo "1.1 own scripts: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL )"; exit $$status

# Sign-off of the 1.1 layout, run in the patched copy
eco_signoff: $(ECO_OUT)/final.spef
	cd $(ECO_SRC) && signoff run signoff/doppler_tracker_eco.toml $(SIGNOFF_FLAGS) --out build/signoff-eco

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
