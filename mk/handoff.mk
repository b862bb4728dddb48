# =============================================================================
# mk/handoff.mk : hand-off views of both levels for chip integration
# =============================================================================

HANDOFF_DIR      := build/handoff
HANDOFF_THREADS  := 2
HANDOFF_CORNERS  := slow typical fast
HANDOFF_MODES    := func shift
HANDOFF_OPENROAD := openroad -exit -no_init -threads $(HANDOFF_THREADS)

TOP_VIEWS        := $(TOP_BUILD)/views
TOP_VIEW_TARGETS := $(addprefix top-views-,$(HANDOFF_CORNERS))

# Files of one level in its hand-off folder
handoff_files = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)

.PHONY: handoff handoff-views handoff-check-case $(TOP_VIEW_TARGETS)

# The whole flow of both levels first, then the views from its final files
handoff: top-final
	$(MAKE) --no-print-directory handoff-views

# -----------------------------------------------------------------------------
# Top views by corner
# -----------------------------------------------------------------------------
# One openroad session for each corner, from the sign-off functional mode,
# with the lane timed by the views that the top was built on. The slow
# session also writes the abstract and the netlist.
$(TOP_VIEW_TARGETS): top-views-%:
	@test -f $(TOP_BUILD)/6_final.odb || { echo "no final top database at $(TOP_BUILD)/6_final.odb"; exit 1; }
	@mkdir -p $(TOP_VIEWS) $(TOP_BUILD)/logs
	$(TOP_STAGE) --log $(TOP_BUILD)/logs/views_$*.log $(TOP_VIEWS)/quezon_hdec_$*.lib $(TOP_BUILD)/6_final.odb \
	  $(TOP_LANE)/hdec_lane.lef $(TOP_LANE)/hdec_lane_$*.lib $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl \
	  $(TOP_FLOW)/views.tcl flow/scripts/inline_sdc.tcl flow/scripts/checks.tcl \
	  constraints/quezon_hdec.func.sdc constraints/quezon_hdec.common.sdc -- \
	  env VIEW_CORNER=$* VIEW_DIR=$(TOP_VIEWS) $(HANDOFF_OPENROAD) $(TOP_FLOW)/views.tcl

# -----------------------------------------------------------------------------
# Hand-off folders
# -----------------------------------------------------------------------------
# Written from the final files only, with no flow stage run. The set is built
# in a scratch folder and moved into place once every file is written and
# checked, so a failed view leaves no partial hand-off. The kit has one set of
# extraction rules, so the three SPEF files of a level come from one model.
HANDOFF_NEW := $(HANDOFF_DIR).new

handoff-views: $(TOP_VIEW_TARGETS)
	rm -rf $(HANDOFF_NEW)
	mkdir -p $(HANDOFF_NEW)/hdec_lane $(HANDOFF_NEW)/quezon_hdec
	@for file in hdec_lane.lef $(foreach corner,$(HANDOFF_CORNERS),hdec_lane_$(corner).lib); do \
	  cmp -s $(TOP_LANE)/$$file $(LANE_VIEWS)/$$file \
	    || { echo "$(TOP_LANE)/$$file is not the lane's final $$file: the top was built on other lane views"; exit 1; }; \
	done

	cp $(LANE_BUILD)/12_finish.gds $(HANDOFF_NEW)/hdec_lane/hdec_lane.gds
	cp $(addprefix $(LANE_VIEWS)/,hdec_lane.lef hdec_lane.v $(foreach corner,$(HANDOFF_CORNERS),\
	  hdec_lane_$(corner).lib hdec_lane_$(corner).spef)) $(HANDOFF_NEW)/hdec_lane/
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF_NEW)/quezon_hdec/quezon_hdec.gds
	cp $(addprefix $(TOP_VIEWS)/,quezon_hdec.lef quezon_hdec.v $(foreach corner,$(HANDOFF_CORNERS),\
	  quezon_hdec_$(corner).lib quezon_hdec_$(corner).spef)) $(HANDOFF_NEW)/quezon_hdec/

	for level in hdec_lane quezon_hdec; do \
	  for mode in $(HANDOFF_MODES); do \
	    tclsh flow/scripts/inline_sdc.tcl constraints/$$level.$$mode.sdc $(HANDOFF_NEW)/$$level/$$level.$$mode.sdc || exit 1; \
	  done; \
	done

	tclsh scripts/check_pin_sides.tcl $(HANDOFF_NEW)/quezon_hdec/quezon_hdec.lef
	VIEW_LIBS="$(foreach level,hdec_lane quezon_hdec,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NEW)/$(level)/$(level)_$(corner).lib))" \
	  $(HANDOFF_OPENROAD) flow/scripts/read_views.tcl > $(TOP_BUILD)/logs/read_views.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/read_views.log; exit 1; }
	@grep -E "^read " $(TOP_BUILD)/logs/read_views.log
	@for level in hdec_lane quezon_hdec; do \
	  for file in $(call handoff_files,$${level}); do \
	    test -s $(HANDOFF_NEW)/$$level/$$file || { echo "$(HANDOFF_NEW)/$$level/$$file is missing or empty"; exit 1; }; \
	  done; \
	done

	rm -rf $(HANDOFF_DIR).old
	if [ -d $(HANDOFF_DIR) ]; then mv $(HANDOFF_DIR) $(HANDOFF_DIR).old; fi
	mv $(HANDOFF_NEW) $(HANDOFF_DIR)
	rm -rf $(HANDOFF_DIR).old
	@ls -l $(HANDOFF_DIR)/hdec_lane $(HANDOFF_DIR)/quezon_hdec

# The damaged abstract must fail the pin side check on each of its three pins.
handoff-check-case:
	! tclsh scripts/check_pin_sides.tcl tests/cases/pin_sides_damage.lef > build/check_pin_sides_case.log
	@cat build/check_pin_sides_case.log
	@test $$(grep -c "^  " build/check_pin_sides_case.log) -eq 3
