# =============================================================================
# mk/top.mk : quezon_hdec flow from RTL through placement
# =============================================================================

TOP_BUILD    := build/quezon_hdec
TOP_FLOW     := flow/quezon_hdec
TOP_THREADS  := 4
TOP_SOURCES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_STAGE    := flow/scripts/run_stage.sh
TOP_OPENROAD := openroad -exit -no_init -threads $(TOP_THREADS)

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# DFFHQx4, which has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_ORFS     := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
                WORK_HOME=$(abspath $(TOP_BUILD)/orfs) NUM_CORES=$(TOP_THREADS) \
                DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_RESULTS  := $(TOP_BUILD)/orfs/results/asap7/quezon_hdec/base
TOP_REPORTS  := $(TOP_BUILD)/orfs/reports/asap7/quezon_hdec/base

# The lane abstract comes from the lane's latest database: placed, else
# globally placed, else floorplanned.
TOP_LANE_DB  ?= $(firstword $(wildcard build/hdec_lane/7_detail_place.odb \
                  build/hdec_lane/5_global_place.odb build/hdec_lane/2_floorplan.odb))
TOP_LANE     := $(TOP_BUILD)/lane
TOP_LANE_SDC ?= flow/hdec_lane/flow.sdc constraints/hdec_lane.common.sdc

TOP_COMMON   := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl $(TOP_FLOW)/flow.sdc \
                constraints/quezon_hdec.common.sdc $(TOP_LANE)/hdec_lane.lef.hash

.PHONY: top top-synth top-do-synth top-lane-abstract top-do-lane-abstract top-floorplan \
        top-power top-scan-swap top-global-place top-scan-stitch top-detail-place top-image top-early ci-top

top: top-detail-place

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
top-synth:
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_STAGE) $(TOP_BUILD)/1_synth.v design.json $(TOP_SOURCES) $(TOP_FLOW)/config.mk \
	  $(TOP_FLOW)/units.tcl $(TOP_FLOW)/canonicalize.tcl flow/scripts/synth.tcl -- $(MAKE) --no-print-directory top-do-synth

top-do-synth:
	rm -rf $(TOP_BUILD)/orfs
	$(TOP_ORFS) do-yosys-canonicalize do-yosys > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/1_synth.v
	cp $(TOP_REPORTS)/synth_stat.txt $(TOP_BUILD)/logs/1_synth_stat.txt
	tclsh $(TOP_FLOW)/units.tcl $(TOP_REPORTS)/synth_stat.txt | tee $(TOP_BUILD)/logs/1_synth_units.txt

# -----------------------------------------------------------------------------
# Lane abstract
# -----------------------------------------------------------------------------
# One openroad process per corner, so that each view keeps its own
# clock-to-output times.
top-lane-abstract:
	@test -n "$(TOP_LANE_DB)" || { echo "no lane database in build/hdec_lane"; exit 1; }
	@mkdir -p $(TOP_LANE) $(TOP_BUILD)/logs
	$(TOP_STAGE) $(TOP_LANE)/hdec_lane.lef $(TOP_LANE_DB) $(TOP_LANE_SDC) $(TOP_FLOW)/settings.tcl \
	  $(TOP_FLOW)/load.tcl $(TOP_FLOW)/lane_abstract.tcl -- $(MAKE) --no-print-directory top-do-lane-abstract

top-do-lane-abstract:
	@echo "lane abstract from $(TOP_LANE_DB)" | tee $(TOP_LANE)/source.txt
	for corner in slow typical fast; do \
	  LANE_DB=$(TOP_LANE_DB) LANE_SDC=$(firstword $(TOP_LANE_SDC)) LANE_CORNER=$$corner $(TOP_OPENROAD) $(TOP_FLOW)/lane_abstract.tcl \
	    > $(TOP_BUILD)/logs/lane_$$corner.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/lane_$$corner.log; exit 1; }; \
	done

# Each stage below runs flow/quezon_hdec/STAGE.tcl in one openroad process.
top-do-%:
	$(TOP_OPENROAD) $(TOP_FLOW)/$*.tcl > $(TOP_BUILD)/logs/$*.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/$*.log; exit 1; }

# -----------------------------------------------------------------------------
# Floorplan, power grid and scan swap
# -----------------------------------------------------------------------------
top-floorplan: top-synth top-lane-abstract
	$(TOP_STAGE) $(TOP_BUILD)/2_1_floorplan.odb $(TOP_BUILD)/1_synth.v.hash $(TOP_COMMON) \
	  $(TOP_FLOW)/floorplan.tcl -- $(MAKE) --no-print-directory top-do-floorplan

top-power: top-floorplan
	$(TOP_STAGE) $(TOP_BUILD)/2_2_power.odb $(TOP_BUILD)/2_1_floorplan.odb.hash $(TOP_COMMON) \
	  $(TOP_FLOW)/power.tcl -- $(MAKE) --no-print-directory top-do-power

top-scan-swap: top-power
	$(TOP_STAGE) $(TOP_BUILD)/2_3_scan_swap.odb $(TOP_BUILD)/2_2_power.odb.hash $(TOP_COMMON) \
	  $(TOP_FLOW)/scan_swap.tcl -- $(MAKE) --no-print-directory top-do-scan_swap

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
top-global-place: top-scan-swap
	$(TOP_STAGE) $(TOP_BUILD)/3_1_global_place.odb $(TOP_BUILD)/2_3_scan_swap.odb.hash $(TOP_COMMON) \
	  $(TOP_FLOW)/global_place.tcl -- $(MAKE) --no-print-directory top-do-global_place

top-scan-stitch: top-global-place
	$(TOP_STAGE) $(TOP_BUILD)/3_2_scan_stitch.odb $(TOP_BUILD)/3_1_global_place.odb.hash $(TOP_COMMON) \
	  $(TOP_FLOW)/scan_stitch.tcl -- $(MAKE) --no-print-directory top-do-scan_stitch

top-detail-place: top-scan-stitch
	$(TOP_STAGE) $(TOP_BUILD)/3_3_detail_place.odb $(TOP_BUILD)/3_2_scan_stitch.odb.hash $(TOP_COMMON) \
	  $(TOP_FLOW)/detail_place.tcl -- $(MAKE) --no-print-directory top-do-detail_place

# Picture of the placed top for the run records
top-image: top-detail-place
	klayout -zz -rd layout=$(TOP_BUILD)/3_3_detail_place.def -rd image=$(TOP_BUILD)/3_3_detail_place.png \
	  -rd lane_lef=$(abspath $(TOP_LANE)/hdec_lane.lef) -r $(TOP_FLOW)/layout_image.py

# -----------------------------------------------------------------------------
# Landing checks
# -----------------------------------------------------------------------------
top-early: top-synth
	signoff run signoff/quezon_hdec.toml --early $(TOP_BUILD)/1_synth.v --out build/signoff/quezon_hdec.early

ci-top: top-early
