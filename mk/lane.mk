# =============================================================================
# mk/lane.mk : hdec_lane flow from RTL through placement
# =============================================================================

LANE_BUILD    := build/hdec_lane
LANE_FLOW     := flow/hdec_lane
LANE_THREADS  := 8
LANE_SOURCES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hdec_lane.json"))["files"]))')
LANE_STAGE    := flow/scripts/run_stage.sh
LANE_OPENROAD := DESIGN_LEVEL=hdec_lane openroad -exit -no_init -threads $(LANE_THREADS)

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
        lane-do-synth

lane: lane-detail-place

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
	$(LANE_ORFS) do-yosys-canonicalize do-yosys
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
# Checks
# -----------------------------------------------------------------------------
LANE_CHECK_DB ?= $(LANE_BUILD)/6_scan_stitch.odb

lane-check: lane-scan-stitch
	CHECK_DB=$(LANE_CHECK_DB) openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(LANE_BUILD)/logs/check_floorplan.log 2>&1 || { grep -E "FAIL|^     |Error" $(LANE_BUILD)/logs/check_floorplan.log; exit 1; }
	@grep -E "^(PASS|FAIL|utilization|chain lengths)" $(LANE_BUILD)/logs/check_floorplan.log

# The damaged copy must fail each of the checks that its case breaks.
lane-check-case: lane-scan-stitch
	! CHECK_DB=$(LANE_CHECK_DB) CHECK_CASE=tests/cases/check_floorplan_damage.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(LANE_BUILD)/logs/check_floorplan_case.log 2>&1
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
