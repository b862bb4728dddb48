# =============================================================================
# mk/top.mk : quezon_hdec flow from RTL to GDS
# =============================================================================

TOP_BUILD    := build/quezon_hdec
TOP_FLOW     := flow/quezon_hdec
TOP_THREADS  := 4
TOP_SOURCES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_STAGE    := flow/scripts/run_stage.sh
TOP_OPENROAD := openroad -exit -no_init -threads $(TOP_THREADS)
# Detailed route is most of the top's run time and the only stage given more
# threads; its result repeats at this fixed count.
TOP_DR_THREADS := 12

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# DFFHQx4, which has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_ORFS     := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
                WORK_HOME=$(abspath $(TOP_BUILD)/orfs) NUM_CORES=$(TOP_THREADS) \
                DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_RESULTS  := $(TOP_BUILD)/orfs/results/asap7/quezon_hdec/base
TOP_REPORTS  := $(TOP_BUILD)/orfs/reports/asap7/quezon_hdec/base

# The lane views are the lane's own hand-off views once they exist. Until then
# they are an abstract of the lane's latest database, whose clock latency
# stands in for the views' as well.
TOP_LANE_VIEWS   := build/hdec_lane/views
TOP_LANE_FINAL   := build/hdec_lane/12_finish.odb
TOP_LANE_GDS     := build/hdec_lane/12_finish.gds
TOP_LANE_FILES   := $(addprefix $(TOP_LANE_VIEWS)/,hdec_lane.lef hdec_lane_slow.lib hdec_lane_typical.lib \
                    hdec_lane_fast.lib hdec_lane.sdc)
TOP_LANE_HANDOFF ?= $(if $(and $(wildcard $(TOP_LANE_FILES)),$(wildcard $(TOP_LANE_FINAL))),1,)
TOP_LANE_DB      ?= $(if $(TOP_LANE_HANDOFF),$(TOP_LANE_FINAL),$(firstword $(wildcard \
                      $(addprefix build/hdec_lane/,11_eco.odb 10_detail_route.odb 9_global_route.odb \
                      8_clock_tree.odb 7_detail_place.odb 5_global_place.odb 2_floorplan.odb))))
TOP_LANE         := $(TOP_BUILD)/lane
TOP_LANE_SDC     ?= flow/hdec_lane/flow.sdc constraints/hdec_lane.common.sdc
TOP_LANE_INPUTS  := $(TOP_LANE_DB) $(if $(TOP_LANE_HANDOFF),$(TOP_LANE_FILES),$(TOP_LANE_SDC))

# Stages depend on the content of the lane views that they read, so a new
# abstract with the same LEF and timing reruns nothing after it.
TOP_COMMON   := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl $(TOP_FLOW)/flow.sdc \
                constraints/quezon_hdec.common.sdc \
                $(addprefix $(TOP_LANE)/,hdec_lane.lef hdec_lane_slow.lib hdec_lane_fast.lib)

.PHONY: top top-synth top-do-synth top-lane-abstract top-do-lane-abstract top-floorplan \
        top-power top-scan-swap top-global-place top-scan-stitch top-detail-place top-image top-early ci-top \
        top-clock-tree top-clock-repair top-global-route top-detail-route top-route-fix top-eco top-hold-fix top-do-hold_fix top-setup-fix top-do-setup-fix top-finish top-gds top-do-gds \
        top-routed-image top-signoff top-guard-case

top: top-gds

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
top-synth:
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_STAGE) $(TOP_BUILD)/1_synth.v design.json $(TOP_SOURCES) $(TOP_FLOW)/config.mk \
	  $(TOP_FLOW)/units.tcl $(TOP_FLOW)/canonicalize.tcl flow/scripts/synth.tcl -- $(MAKE) --no-print-directory top-do-synth

top-do-synth:
	rm -rf $(TOP_BUILD)/orfs
	{ $(TOP_ORFS) do-yosys-canonicalize && $(TOP_ORFS) do-yosys; } > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/1_synth.v
	cp $(TOP_REPORTS)/synth_stat.txt $(TOP_BUILD)/logs/1_synth_stat.txt
	tclsh $(TOP_FLOW)/units.tcl $(TOP_REPORTS)/synth_stat.txt | tee $(TOP_BUILD)/logs/1_synth_units.txt

# -----------------------------------------------------------------------------
# Lane abstract
# -----------------------------------------------------------------------------
# One openroad process per corner, so that each view keeps its own
# clock-to-output times. The lane's register latency is read from the same
# database for the top's clock tree.
top-lane-abstract:
	@test -n "$(TOP_LANE_DB)" || { echo "no lane database in build/hdec_lane"; exit 1; }
	@mkdir -p $(TOP_LANE) $(TOP_BUILD)/logs
	$(TOP_STAGE) $(TOP_LANE)/hdec_lane.lef $(TOP_LANE_INPUTS) $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl \
	  $(TOP_FLOW)/lane_abstract.tcl $(TOP_FLOW)/lane_latency.tcl -- $(MAKE) --no-print-directory top-do-lane-abstract

top-do-lane-abstract:
	rm -f $(TOP_LANE)/latency*.tcl
ifeq ($(TOP_LANE_HANDOFF),1)
	@echo "lane views from $(TOP_LANE_VIEWS), latency from $(TOP_LANE_DB)" | tee $(TOP_LANE)/source.txt
	cp $(TOP_LANE_FILES) $(TOP_LANE)/
	for corner in slow fast; do \
	  LANE_DB=$(TOP_LANE_DB) LANE_SDC=$(TOP_LANE)/hdec_lane.sdc LANE_SPEF=$(TOP_LANE_VIEWS)/hdec_lane_$$corner.spef \
	    LANE_CORNER=$$corner $(TOP_OPENROAD) $(TOP_FLOW)/lane_latency.tcl > $(TOP_BUILD)/logs/lane_latency_$$corner.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/logs/lane_latency_$$corner.log; exit 1; }; \
	done
else
	@echo "lane abstract from $(TOP_LANE_DB)" | tee $(TOP_LANE)/source.txt
	for corner in slow typical fast; do \
	  LANE_DB=$(TOP_LANE_DB) LANE_SDC=$(firstword $(TOP_LANE_SDC)) LANE_CORNER=$$corner $(TOP_OPENROAD) $(TOP_FLOW)/lane_abstract.tcl \
	    > $(TOP_BUILD)/logs/lane_$$corner.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/lane_$$corner.log; exit 1; }; \
	done
	for corner in slow fast; do \
	  LANE_DB=$(TOP_LANE_DB) LANE_SDC=$(TOP_LANE)/hdec_lane.abstract.sdc LANE_CORNER=$$corner \
	    $(TOP_OPENROAD) $(TOP_FLOW)/lane_latency.tcl > $(TOP_BUILD)/logs/lane_latency_$$corner.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/logs/lane_latency_$$corner.log; exit 1; }; \
	done
endif
	cat $(TOP_LANE)/latency_slow.tcl $(TOP_LANE)/latency_fast.tcl > $(TOP_LANE)/latency.tcl
	cat $(TOP_LANE)/latency.tcl

# Each stage below runs flow/quezon_hdec/STAGE.tcl in one openroad process.
top-do-detail_route:
	openroad -exit -no_init -threads $(TOP_DR_THREADS) $(TOP_FLOW)/detail_route.tcl > $(TOP_BUILD)/logs/detail_route.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/detail_route.log; exit 1; }

top-do-%:
	$(TOP_OPENROAD) $(TOP_FLOW)/$*.tcl > $(TOP_BUILD)/logs/$*.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/$*.log; exit 1; }

# -----------------------------------------------------------------------------
# Floorplan, power grid and scan swap
# -----------------------------------------------------------------------------
# The floorplan reads the netlist itself, so a synthesis that gives the same
# netlist reruns nothing after it.
top-floorplan: top-synth top-lane-abstract
	$(TOP_STAGE) $(TOP_BUILD)/2_1_floorplan.odb $(TOP_BUILD)/1_synth.v $(TOP_COMMON) \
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

# Global placement with the channel blockages removed must stop at the channel guard.
top-guard-case:
	@test -f $(TOP_BUILD)/2_3_scan_swap.odb || { echo "top-guard-case: no $(TOP_BUILD)/2_3_scan_swap.odb"; exit 1; }
	@mkdir -p $(TOP_BUILD)/guard_case
	@ln -sfn ../2_3_scan_swap.odb $(TOP_BUILD)/guard_case/2_3_scan_swap.odb
	@ln -sfn ../lane $(TOP_BUILD)/guard_case/lane
	@log=$(TOP_BUILD)/guard_case/global_place.log; \
	if TOP_BUILD_DIR=$(TOP_BUILD)/guard_case GLOBAL_PLACE_CASE=tests/cases/global_place_open_channels.tcl \
	  $(TOP_OPENROAD) $(TOP_FLOW)/global_place.tcl > $$log 2>&1; then echo "top-guard-case: the bad input passed"; exit 1; \
	elif grep -q 'channel guard: .* cells, deepest' $$log; then echo "top-guard-case: fails as it should ($$(grep -m1 'channel guard:' $$log))"; \
	else echo "top-guard-case: failed without the channel guard's message, see $$log"; exit 1; fi

# -----------------------------------------------------------------------------
# Clock tree, routing and finishing
# -----------------------------------------------------------------------------
top-clock-tree: top-detail-place
	$(TOP_STAGE) $(TOP_BUILD)/4_1_clock_tree.odb $(TOP_BUILD)/3_3_detail_place.odb.hash $(TOP_COMMON) \
	  $(TOP_LANE)/latency.tcl $(TOP_FLOW)/clock_tree.tcl -- $(MAKE) --no-print-directory top-do-clock_tree

top-clock-repair: top-clock-tree
	$(TOP_STAGE) $(TOP_BUILD)/4_2_clock_repair.odb $(TOP_BUILD)/4_1_clock_tree.odb.hash $(TOP_COMMON) \
	  $(TOP_FLOW)/clock_repair.tcl -- $(MAKE) --no-print-directory top-do-clock_repair

top-global-route: top-clock-repair
	$(TOP_STAGE) $(TOP_BUILD)/5_1_global_route.odb $(TOP_BUILD)/4_2_clock_repair.odb.hash $(TOP_COMMON) \
	  $(TOP_FLOW)/global_route.tcl -- $(MAKE) --no-print-directory top-do-global_route

top-detail-route: top-global-route
	$(TOP_STAGE) $(TOP_BUILD)/5_2_detail_route.odb $(TOP_BUILD)/5_1_global_route.odb.hash $(TOP_COMMON) \
	  $(TOP_FLOW)/detail_route.tcl -- $(MAKE) --no-print-directory top-do-detail_route

top-route-fix: top-detail-route
	$(TOP_STAGE) $(TOP_BUILD)/5_2_route_fix.odb $(TOP_BUILD)/5_2_detail_route.odb.hash $(TOP_COMMON) \
	  $(TOP_FLOW)/route_fix.tcl -- $(MAKE) --no-print-directory top-do-route_fix

# Two sessions: the first extracts and chooses flavour swaps, the second makes
# them on the routed database as read, because extraction drops the router's
# patches from the database in memory. The swaps are chosen against the lane
# views in TOP_ECO_LANE, which may be the hand-off views where the top was
# routed on an earlier abstract with the same LEF.
TOP_ECO_LANE ?= $(TOP_LANE)

top-eco: top-route-fix
	$(TOP_STAGE) $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_2_route_fix.odb.hash $(TOP_COMMON) \
	  $(addprefix $(TOP_ECO_LANE)/,hdec_lane.lef hdec_lane_slow.lib hdec_lane_fast.lib) \
	  $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/swaps.tcl flow/scripts/eco_apply.tcl -- $(MAKE) --no-print-directory top-do-eco

top-do-eco:
	cmp $(TOP_ECO_LANE)/hdec_lane.lef $(TOP_LANE)/hdec_lane.lef
	TOP_LANE_VIEW_DIR=$(TOP_ECO_LANE) $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP_BUILD)/logs/eco.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/eco.log; exit 1; }
	STAGE_IN=$(TOP_BUILD)/5_2_route_fix.odb STAGE_OUT=$(TOP_BUILD)/5_3_eco.odb ECO_SWAPS=$(TOP_BUILD)/5_3_eco.swaps \
	  $(TOP_OPENROAD) flow/scripts/eco_apply.tcl > $(TOP_BUILD)/logs/eco_apply.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/eco_apply.log; exit 1; }

# Hold misses that no swap reaches take a buffer each, and nets over their slew
# limit a buffer at their driver, routed incrementally.
top-hold-fix: top-eco
	$(TOP_STAGE) $(TOP_BUILD)/5_4_hold_fix.odb $(TOP_BUILD)/5_3_eco.odb.hash $(TOP_COMMON) \
	  $(TOP_FLOW)/hold_fix.tcl -- $(MAKE) --no-print-directory top-do-hold_fix

# Where the router finds a pin without an access point after the buffers are
# placed (DRT-1231), the next attempt places them elsewhere and frees that
# pin's neighbourhood (hold_fix.tcl).
top-do-hold_fix:
	for attempt in 0 1 2; do \
	  HOLD_FIX_ATTEMPT=$$attempt openroad -exit -no_init -threads $(TOP_DR_THREADS) $(TOP_FLOW)/hold_fix.tcl \
	    > $(TOP_BUILD)/logs/hold_fix.$$attempt.log 2>&1 && exit 0; \
	  tail -5 $(TOP_BUILD)/logs/hold_fix.$$attempt.log; \
	  grep -q 'DRT-1231' $(TOP_BUILD)/logs/hold_fix.$$attempt.log || exit 1; \
	done; exit 1

# Setup swaps timed in a fresh session on the hold-fixed database
top-setup-fix: top-hold-fix
	$(TOP_STAGE) $(TOP_BUILD)/5_5_setup_fix.odb $(TOP_BUILD)/5_4_hold_fix.odb.hash $(TOP_COMMON) \
	  $(addprefix $(TOP_ECO_LANE)/,hdec_lane.lef hdec_lane_slow.lib hdec_lane_fast.lib) \
	  $(TOP_FLOW)/setup_fix.tcl $(TOP_FLOW)/swaps.tcl flow/scripts/eco_apply.tcl -- $(MAKE) --no-print-directory top-do-setup-fix

top-do-setup-fix:
	TOP_LANE_VIEW_DIR=$(TOP_ECO_LANE) $(TOP_OPENROAD) $(TOP_FLOW)/setup_fix.tcl > $(TOP_BUILD)/logs/setup_fix.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/setup_fix.log; exit 1; }
	STAGE_IN=$(TOP_BUILD)/5_4_hold_fix.odb STAGE_OUT=$(TOP_BUILD)/5_5_setup_fix.odb ECO_SWAPS=$(TOP_BUILD)/5_5_setup_fix.swaps \
	  $(TOP_OPENROAD) flow/scripts/eco_apply.tcl > $(TOP_BUILD)/logs/setup_fix_apply.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/setup_fix_apply.log; exit 1; }

top-finish: top-setup-fix
	$(TOP_STAGE) $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/5_5_setup_fix.odb.hash $(TOP_COMMON) \
	  $(TOP_FLOW)/finish.tcl -- $(MAKE) --no-print-directory top-do-finish

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# KLayout reads the LEFs relative to the DEF's folder, so the technology file
# is written there. The lanes come from the lane's final GDS; the fakeram
# views have no GDS, so the SRAMs stream as empty cells. With TOP_LANE_GDS
# set empty, a top built on a lane abstract streams the lanes as empty cells
# too.
TOP_PLATFORM  = $(FLOW_HOME)/platforms/asap7
TOP_GDS_LEFS  = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(TOP_PLATFORM)/lef/fakeram_256x128.lef $(abspath $(TOP_LANE)/hdec_lane.lef)
TOP_GDS_CELLS = $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

top-gds: top-finish
	@test -z "$(TOP_LANE_GDS)" || test -f $(TOP_LANE_GDS) || { echo "no lane GDS at $(TOP_LANE_GDS)"; exit 1; }
	$(TOP_STAGE) $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.odb.hash $(TOP_LANE_GDS) -- \
	  $(MAKE) --no-print-directory top-do-gds

top-do-gds:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='$(if $(TOP_LANE_GDS),,hdec_lane|)fakeram.*' klayout -zz -rd design_name=quezon_hdec \
	  -rd in_def=$(TOP_BUILD)/6_final.def -rd in_files="$(TOP_GDS_CELLS) $(TOP_LANE_GDS)" -rd seal_file= \
	  -rd out_file=$(TOP_BUILD)/6_final.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_final_gds.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/6_final_gds.log; exit 1; }
	@grep -E "ERROR|All LEF cells|orphan" $(TOP_BUILD)/logs/6_final_gds.log || true

# Picture of the placed top for the run records
top-image: top-detail-place
	klayout -zz -rd layout=$(TOP_BUILD)/3_3_detail_place.def -rd image=$(TOP_BUILD)/3_3_detail_place.png \
	  -rd lane_lef=$(abspath $(TOP_LANE)/hdec_lane.lef) -r $(TOP_FLOW)/layout_image.py

# Routed picture for the run records, cut to 64 colours
top-routed-image: top-finish
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(TOP_BUILD)/6_final.odb STAGE_OUT=$(TOP_BUILD)/6_final.png \
	  $(TOP_OPENROAD) flow/scripts/routed_image.tcl > $(TOP_BUILD)/logs/routed_image.log 2>&1
	convert $(TOP_BUILD)/6_final.png -colors 64 runs/img/quezon_hdec-routed.png

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# The whole run takes hours, most of it in drc, so it stays out of CI.
TOP_SIGNOFF_JOBS := 6

top-signoff: top-gds
	signoff run signoff/quezon_hdec.toml -j $(TOP_SIGNOFF_JOBS) --out build/signoff/quezon_hdec \
	  > build/signoff/quezon_hdec.run.log 2>&1 || { tail -60 build/signoff/quezon_hdec.run.log; exit 1; }

# -----------------------------------------------------------------------------
# Landing checks
# -----------------------------------------------------------------------------
top-early: top-synth
	signoff run signoff/quezon_hdec.toml --early $(TOP_BUILD)/1_synth.v --out build/signoff/quezon_hdec.early

ci-top: top-early
