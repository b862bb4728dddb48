# =============================================================================
# mk/lane.mk : hdec_lane flow from RTL to GDS, views and sign-off
# =============================================================================

LANE_BUILD    := build/hdec_lane
LANE_FLOW     := flow/hdec_lane
LANE_THREADS  := 8
LANE_SOURCES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hdec_lane.json"))["files"]))')
LANE_STAGE    := flow/scripts/run_stage.sh
LANE_OPENROAD := DESIGN_LEVEL=hdec_lane openroad -exit -no_init -threads $(LANE_THREADS)
# Detailed route is most of the lane's run time (1 h 40 min at 8 threads on the
# frozen RTL) and the only stage given more threads; its result repeats at
# this fixed count.
LANE_DR_THREADS := 11

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# DFFHQx4, which has no scan twin.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
LANE_ORFS     := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(LANE_FLOW)/config.mk) \
                 WORK_HOME=$(abspath $(LANE_BUILD)/orfs) NUM_CORES=$(LANE_THREADS) \
                 DONT_USE_CELLS="$(LANE_DONT_USE)"
LANE_RESULTS  := $(LANE_BUILD)/orfs/results/asap7/hdec_lane/base

LANE_COMMON   := $(LANE_FLOW)/settings.tcl flow/scripts/load.tcl flow/scripts/checks.tcl \
                 $(LANE_FLOW)/flow.sdc constraints/hdec_lane.common.sdc

.PHONY: lane lane-synth lane-floorplan lane-power lane-scan-swap lane-global-place \
        lane-scan-stitch lane-detail-place lane-check lane-check-case lane-early ci-lane \
        lane-do-synth lane-clock-tree lane-global-route lane-detail-route lane-eco lane-do-eco lane-finish \
        lane-gds lane-do-gds lane-views lane-do-views lane-image lane-signoff

lane: lane-gds lane-views

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
lane-synth:
	@mkdir -p $(LANE_BUILD)/logs
	$(LANE_STAGE) --log $(LANE_BUILD)/logs/1_synth.log $(LANE_BUILD)/1_synth.v designs/hdec_lane.json \
	  $(LANE_SOURCES) $(LANE_FLOW)/config.mk $(LANE_FLOW)/flow.sdc flow/scripts/synth.tcl -- \
	  $(MAKE) --no-print-directory lane-do-synth

lane-do-synth:
	rm -rf $(LANE_BUILD)/orfs
	$(LANE_ORFS) do-yosys-canonicalize
	$(LANE_ORFS) do-yosys
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_BUILD)/1_synth.v
	cp $(LANE_BUILD)/orfs/reports/asap7/hdec_lane/base/synth_stat.txt $(LANE_BUILD)/logs/1_synth_stat.txt

# -----------------------------------------------------------------------------
# Placement stages
# -----------------------------------------------------------------------------
# $(call lane_stage,OUTPUT,INPUT,SCRIPT): one openroad session from one
# database to the next, redone when a script, a setting or its input changes.
lane_stage = $(LANE_STAGE) --log $(LANE_BUILD)/logs/$(1).log $(LANE_BUILD)/$(1).odb $(LANE_BUILD)/$(2) \
  $(LANE_COMMON) flow/scripts/$(3).tcl $(4) -- \
  env STAGE_IN=$(LANE_BUILD)/$(2) STAGE_OUT=$(LANE_BUILD)/$(1).odb $(LANE_OPENROAD) flow/scripts/$(3).tcl

lane-floorplan: lane-synth
	$(call lane_stage,2_floorplan,1_synth.v,floorplan)

lane-power: lane-floorplan
	$(call lane_stage,3_power,2_floorplan.odb,power)

lane-scan-swap: lane-power
	$(call lane_stage,4_scan_swap,3_power.odb,scan_swap,flow/scripts/scan.tcl)

lane-global-place: lane-scan-swap
	$(call lane_stage,5_global_place,4_scan_swap.odb,global_place)

lane-scan-stitch: lane-global-place
	$(call lane_stage,6_scan_stitch,5_global_place.odb,scan_stitch,flow/scripts/scan.tcl)

lane-detail-place: lane-scan-stitch
	$(call lane_stage,7_detail_place,6_scan_stitch.odb,detail_place)

# -----------------------------------------------------------------------------
# Clock tree, routing and finishing
# -----------------------------------------------------------------------------
lane-clock-tree: lane-detail-place
	$(call lane_stage,8_clock_tree,7_detail_place.odb,clock_tree)

lane-global-route: lane-clock-tree
	$(call lane_stage,9_global_route,8_clock_tree.odb,global_route)

lane-detail-route: lane-global-route
	$(LANE_STAGE) --log $(LANE_BUILD)/logs/10_detail_route.log $(LANE_BUILD)/10_detail_route.odb \
	  $(LANE_BUILD)/9_global_route.odb $(LANE_COMMON) flow/scripts/detail_route.tcl -- \
	  env STAGE_IN=$(LANE_BUILD)/9_global_route.odb STAGE_OUT=$(LANE_BUILD)/10_detail_route.odb \
	  DESIGN_LEVEL=hdec_lane openroad -exit -no_init -threads $(LANE_DR_THREADS) flow/scripts/detail_route.tcl

# Two sessions: the first extracts and chooses flavour swaps, the second makes
# them on the routed database, whose router patches extraction would drop.
lane-eco: lane-detail-route
	$(LANE_STAGE) --log $(LANE_BUILD)/logs/11_eco.log $(LANE_BUILD)/11_eco.odb $(LANE_BUILD)/10_detail_route.odb \
	  $(LANE_COMMON) flow/scripts/eco.tcl flow/scripts/eco_apply.tcl -- $(MAKE) --no-print-directory lane-do-eco

lane-do-eco:
	STAGE_IN=$(LANE_BUILD)/10_detail_route.odb STAGE_OUT=$(LANE_BUILD)/11_eco.swaps \
	  $(LANE_OPENROAD) flow/scripts/eco.tcl
	STAGE_IN=$(LANE_BUILD)/10_detail_route.odb STAGE_OUT=$(LANE_BUILD)/11_eco.odb ECO_SWAPS=$(LANE_BUILD)/11_eco.swaps \
	  $(LANE_OPENROAD) flow/scripts/eco_apply.tcl

lane-finish: lane-eco
	$(call lane_stage,12_finish,11_eco.odb,finish)

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# KLayout reads the LEFs relative to the DEF's folder, so the technology file
# is written there.
LANE_PLATFORM  = $(FLOW_HOME)/platforms/asap7
LANE_GDS_LEFS  = $(LANE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(LANE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(LANE_PLATFORM)/lef/fakeram_256x64.lef
LANE_GDS_CELLS = $(foreach vt,L R SL,$(LANE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

lane-gds: lane-finish
	$(LANE_STAGE) --log $(LANE_BUILD)/logs/12_finish_gds.log $(LANE_BUILD)/12_finish.gds \
	  $(LANE_BUILD)/12_finish.odb $(LANE_BUILD)/12_finish.def -- $(MAKE) --no-print-directory lane-do-gds

# The fakeram views have no GDS, so the SRAMs stream as empty cells.
lane-do-gds:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(LANE_BUILD)/klayout.lyt --lef-files $(LANE_GDS_LEFS) --reference-dir $(LANE_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=hdec_lane \
	  -rd in_def=$(LANE_BUILD)/12_finish.def -rd in_files="$(LANE_GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$(LANE_BUILD)/12_finish.gds -rd tech_file=$(LANE_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
LANE_VIEWS := $(LANE_BUILD)/views

lane-views: lane-finish
	$(LANE_STAGE) --log $(LANE_BUILD)/logs/views.log $(LANE_VIEWS)/hdec_lane.lef $(LANE_BUILD)/12_finish.odb \
	  $(LANE_COMMON) flow/scripts/views.tcl -- $(MAKE) --no-print-directory lane-do-views

# One openroad session for each corner. The set is written to a scratch
# folder and moved into place at the end, because the top reads the views as
# soon as they exist and must never see a half-written set.
lane-do-views:
	rm -rf $(LANE_VIEWS).new && mkdir -p $(LANE_VIEWS).new
	for corner in slow typical fast; do \
	  STAGE_IN=$(LANE_BUILD)/12_finish.odb VIEW_DIR=$(LANE_VIEWS).new VIEW_CORNER=$$corner \
	    $(LANE_OPENROAD) flow/scripts/views.tcl || exit 1; \
	done
	rm -rf $(LANE_VIEWS).old
	if [ -d $(LANE_VIEWS) ]; then mv $(LANE_VIEWS) $(LANE_VIEWS).old; fi
	mv $(LANE_VIEWS).new $(LANE_VIEWS)
	rm -rf $(LANE_VIEWS).old

# Routed picture for the run records, cut to 64 colours
lane-image: lane-finish
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(LANE_BUILD)/12_finish.odb STAGE_OUT=$(LANE_BUILD)/12_finish.png \
	  $(LANE_OPENROAD) flow/scripts/routed_image.tcl > $(LANE_BUILD)/logs/image.log 2>&1
	convert $(LANE_BUILD)/12_finish.png -colors 64 runs/img/hdec_lane-routed.png

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
LANE_CHECK_DB ?= $(LANE_BUILD)/6_scan_stitch.odb

lane-check: lane-scan-stitch
	CHECK_DB=$(LANE_CHECK_DB) openroad -exit -no_init -threads $(LANE_THREADS) scripts/check_floorplan.tcl \
	  > $(LANE_BUILD)/logs/check_floorplan.log 2>&1 || { grep -E "FAIL|^     |Error" $(LANE_BUILD)/logs/check_floorplan.log; exit 1; }
	@grep -E "^(PASS|FAIL|utilization|chain lengths)" $(LANE_BUILD)/logs/check_floorplan.log

# The damaged copy must fail each of the checks that its case breaks.
lane-check-case: lane-scan-stitch
	! CHECK_DB=$(LANE_CHECK_DB) CHECK_CASE=tests/cases/check_floorplan_damage.tcl \
	  openroad -exit -no_init -threads $(LANE_THREADS) scripts/check_floorplan.tcl > $(LANE_BUILD)/logs/check_floorplan_case.log 2>&1
	@grep -E "^(PASS|FAIL)" $(LANE_BUILD)/logs/check_floorplan_case.log | sed "s/^/damaged: /"
	@for check in sram_stacks keep_out pins scan_chains; do \
	  grep -q "^FAIL $$check" $(LANE_BUILD)/logs/check_floorplan_case.log \
	    || { echo "the damaged lane passed $$check"; exit 1; }; \
	done

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
lane-early: lane-scan-stitch
	signoff run signoff/hdec_lane.toml --early $(LANE_BUILD)/6_scan_stitch.odb --out build/signoff/hdec_lane.early

ci-lane: lane-check lane-check-case lane-early

# Whole sign-off of the finished lane, an hour or so on 8 threads
lane-signoff: lane-gds lane-views
	signoff run signoff/hdec_lane.toml -j $(LANE_THREADS) --out build/signoff/hdec_lane
