# =============================================================================
# mk/signoff.mk : function checks, landing checks and the whole sign-off
# =============================================================================

FUNCTION_JOBS ?= 4
FUNCTION_ONLY := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-function-top ci-function-lane signoff signoff-lane signoff-top

# -----------------------------------------------------------------------------
# Function checks of both levels
# -----------------------------------------------------------------------------
ci-function-top:
	signoff run signoff/quezon_hdec.toml -j $(FUNCTION_JOBS) --only $(FUNCTION_ONLY) \
	  --out build/signoff/quezon_hdec.function

ci-function-lane:
	signoff run signoff/hdec_lane.toml -j $(FUNCTION_JOBS) --only $(FUNCTION_ONLY) \
	  --out build/signoff/hdec_lane.function

ci-function: ci-function-top ci-function-lane

# -----------------------------------------------------------------------------
# Landing checks
# -----------------------------------------------------------------------------
# Function checks, the lane flow through global placement with its floorplan
# check, and the early runs of both levels, side by side.
ci:
	$(MAKE) -j 4 --output-sync=target ci-function-top ci-function-lane ci-lane ci-top
	@echo "4 passed, 0 failed"

# -----------------------------------------------------------------------------
# Whole sign-off
# -----------------------------------------------------------------------------
# Both levels from a clean checkout to GDS and views, ECOs included, then the
# sign-off runs and the project's own scripts. A failing verdict stops
# nothing, so that every run and script leaves its figures, and the last step
# fails on any of them.
SIGNOFF_JOBS := 8

.PHONY: lane-final top-final ir-maps

# make runs every recipe line that holds $(MAKE) even under -n, and the stage
# wrapper would then stop the dry run at the first output that is not built.
# Under -n the wrapper is replaced by its command alone, so that the whole
# chain is printed and no stamp or log is touched.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

ifneq ($(DRY_RUN),)
LANE_STAGE := sh -c 'while [ "$$1" != "--" ]; do shift; done; shift; exec "$$@"' stage
TOP_STAGE  := $(LANE_STAGE)
endif

lane-final: lane-gds lane-views

# The top is parsed again once the lane is final, because its lane views are
# chosen when mk/top.mk is read and would otherwise be an abstract of an older
# lane database.
top-final: lane-final
	$(MAKE) --no-print-directory top-gds

# SIGNOFF_RECORD=--record renews runs/signoff.csv with the figures of a run
# after a change that moves them, for the file to be committed.
SIGNOFF_RECORD ?=

signoff-lane: lane-final
	-signoff run signoff/hdec_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/hdec_lane

signoff-top: top-final signoff-lane
	-signoff run signoff/quezon_hdec.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/quezon_hdec

# IR maps of both levels and of the drop summed over the hierarchy, drawn
# from the whole runs' node voltages at 1.25 times the peak workload's power.
# IR_RUN_hdec_lane and IR_RUN_quezon_hdec name the runs in the titles, which
# otherwise give the folder and the report's date.
IR_LEVELS          := hdec_lane quezon_hdec
IR_RAILS           := VDD VSS
IR_SUPPLY          := 0.7
IR_NOMINAL_VDD     := $(IR_SUPPLY)
IR_NOMINAL_VSS     := 0
IR_SCALE           := 1.25
IR_RUN_hdec_lane   ?=
IR_RUN_quezon_hdec ?=

ir-maps:
	@mkdir -p runs/img
	@$(foreach level,$(IR_LEVELS),$(foreach rail,$(IR_RAILS), \
	  python3 scripts/ir_map.py build/signoff/$(level) $(rail) $(IR_NOMINAL_$(rail)) $(IR_SUPPLY) $(IR_SCALE) \
	    signoff/$(level).limits.toml runs/img/$(level)-ir-$(rail).png --run "$(IR_RUN_$(level))" &&)) \
	$(foreach rail,$(IR_RAILS), \
	  python3 scripts/ir_sum_map.py build/signoff/hdec_lane build/signoff/quezon_hdec $(rail) $(IR_NOMINAL_$(rail)) \
	    $(IR_SUPPLY) $(IR_SCALE) signoff/hdec_lane.limits.toml signoff/quezon_hdec.limits.toml \
	    runs/img/quezon_hdec-ir-sum-$(rail).png --lane-run "$(IR_RUN_hdec_lane)" --top-run "$(IR_RUN_quezon_hdec)" &&) \
	true

# A report that is missing or says FAIL fails the target, as does any script.
ifneq ($(DRY_RUN),)
signoff: signoff-top checks handoff
else
signoff: signoff-top
	@status=0; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory ir-maps || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	for name in hdec_lane quezon_hdec; do \
	  verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    build/signoff/$$name/report.json 2>/dev/null || echo "no report"); \
	  echo "$$name: $$verdict"; \
	  case $$verdict in PASS|OPEN) ;; *) status=1 ;; esac; \
	done; \
	exit $$status
endif
