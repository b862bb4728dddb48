# =============================================================================
# mk/checks.mk : project sign-off scripts and their failing cases
# =============================================================================

CHECKS_DIR      := build/checks
CHECKS_THREADS  := 2
CHECKS_STA      := sta -no_init -threads $(CHECKS_THREADS) -exit
CHECKS_OPENROAD := openroad -exit -no_init -threads $(CHECKS_THREADS)

# Sign-off folders of the two levels, with the final netlists and parasitics
LANE_SIGNOFF    := build/signoff/hdec_lane
TOP_SIGNOFF     := build/signoff/quezon_hdec
LANE_FINAL_V    := $(LANE_SIGNOFF)/layout/final.v
TOP_FINAL_V     := $(TOP_SIGNOFF)/layout/final.v

# Flow outputs: the lane at RTL freeze (scan flops in, nothing repaired yet)
# and the chain lists of both levels
UTILIZATION_DB  ?= build/hdec_lane/4_scan_swap.odb
LANE_CHAINS     ?= build/hdec_lane/6_scan_stitch.chains
TOP_CHAINS      ?= build/quezon_hdec/scan_chains.txt

FLAT_MODES      := func shift
FLAT_CORNERS    := SS TT FF

# The idle window of the idle run, in place of the peak window
IDLE_DEFINES    := -D power_run=test=idle -D power_from=idle_start_ns -D power_to=idle_end_ns

CHECKS := checks-utilization checks-idle-power checks-skew checks-slvt checks-ir-sum \
          checks-flat-timing checks-scan-shift checks-reset-x checks-drc-footprint

.PHONY: checks checks-cases checks-cases-final checks-idle-runs $(CHECKS)

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------
# Every check runs even when an earlier one fails. A failing check whose name
# (utilization, idle_power and so on) is a row of signoff/pending is open, any
# other failure fails the target, and so does a row under a passing check.
# The groups run side by side and the checks of a group one after the other:
# flat timing and skew share one copy of the parasitics. A dry run lists each
# check's commands instead, because the loop below would run the sub-makes
# and overwrite the logs.
PENDING := signoff/pending
CHECK_GROUPS := checks-flat-timing+checks-skew checks-idle-power checks-scan-shift \
                checks-utilization+checks-slvt+checks-ir-sum+checks-reset-x+checks-drc-footprint

ifneq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
checks: $(CHECKS)
else
checks:
	@mkdir -p $(CHECKS_DIR)
	@for check in $(CHECKS); do rm -f $(CHECKS_DIR)/$$check.status; done
	@for group in $(CHECK_GROUPS); do \
	  ( for check in $$(echo $$group | tr + ' '); do \
	      $(MAKE) --no-print-directory -f mk/checks.mk $$check > $(CHECKS_DIR)/$$check.log 2>&1; \
	      echo $$? > $(CHECKS_DIR)/$$check.status; \
	    done ) & \
	done; \
	wait
	@passed=0; open=0; failed=0; \
	for check in $(CHECKS); do \
	  key=$$(echo $${check#checks-} | tr - _); \
	  row=$$(grep -sE "^$$key[[:space:]]" $(PENDING) | head -1); \
	  status=$$(cat $(CHECKS_DIR)/$$check.status 2>/dev/null || echo "not run"); \
	  if [ "$$status" = 0 ]; then \
	    if [ -n "$$row" ]; then \
	      failed=$$((failed + 1)); echo "FAIL $$check: passes, but $(PENDING) still lists it"; \
	    else \
	      passed=$$((passed + 1)); echo "PASS $$check: $$(grep -hE '^PASS' $(CHECKS_DIR)/$$check.log | head -1)"; \
	    fi; \
	  else \
	    reason=$$(grep -shE '^(FAIL|SIGNOFF)' $(CHECKS_DIR)/$$check.log | head -1); \
	    reason=$${reason:-$$(tail -n 1 $(CHECKS_DIR)/$$check.log 2>/dev/null || echo "$$status")}; \
	    if [ -n "$$row" ]; then \
	      open=$$((open + 1)); echo "OPEN $$check: $$reason"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL $$check: $$reason"; \
	    fi; \
	  fi; \
	done; \
	echo "$$passed passed, $$open open, $$failed failed"; \
	[ $$failed -eq 0 ]
endif

# -----------------------------------------------------------------------------
# One target per check
# -----------------------------------------------------------------------------
checks-utilization:
	UTILIZATION_DB=$(UTILIZATION_DB) $(CHECKS_OPENROAD) scripts/signoff_utilization.tcl

checks-slvt:
	python3 scripts/signoff_slvt.py $(LANE_FINAL_V) $(TOP_FINAL_V)

checks-ir-sum:
	python3 scripts/signoff_ir_sum.py $(LANE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json

# Power over the idle window, beside each level's whole run. A failed run
# leaves no figures, which the script then reports, so it runs in any case.
LANE_IDLE := $(LANE_SIGNOFF).checks-idle
TOP_IDLE  := $(TOP_SIGNOFF).checks-idle

checks-idle-runs:
	-signoff run signoff/hdec_lane.toml -j $(CHECKS_THREADS) --only power $(IDLE_DEFINES) --out $(LANE_IDLE)
	-signoff run signoff/quezon_hdec.toml -j $(CHECKS_THREADS) --only power $(IDLE_DEFINES) --out $(TOP_IDLE)

checks-idle-power: checks-idle-runs
	python3 scripts/signoff_idle_power.py $(LANE_SIGNOFF)/report.json $(LANE_IDLE)/report.json \
	  $(TOP_SIGNOFF)/report.json $(TOP_IDLE)/report.json

checks-flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(CHECKS_DIR)/flat_timing/$$mode.$$corner.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(CHECKS_STA) scripts/signoff_flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL) flat_timing" $$log || { echo "FAIL flat_timing $$mode/$$corner: no verdict, see $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

checks-skew:
	@mkdir -p $(CHECKS_DIR)/skew
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  log=$(CHECKS_DIR)/skew/$$corner.log; \
	  FLAT_CORNER=$$corner $(CHECKS_STA) scripts/signoff_skew.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL) skew" $$log || { echo "FAIL skew func/$$corner: no verdict, see $$log"; status=1; }; \
	done; \
	exit $$status

# The top's DRC row stays open only while every M4.W.3 marker lies inside a
# lane SRAM, whose metal the top's DRC does not draw.
DRC_SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

checks-drc-footprint:
	python3 scripts/signoff_drc_footprint.py $(TOP_SIGNOFF)/drc/violations.txt M4.W.3 \
	  build/quezon_hdec/6_final.def build/hdec_lane/12_finish.def hdec_lane $(DRC_SRAM_LEF)

checks-scan-shift:
	python3 scripts/signoff_scan_shift.py $(CHECKS_DIR)/scan_lane $(LANE_FINAL_V) $(LANE_CHAINS)
	python3 scripts/signoff_scan_shift.py $(CHECKS_DIR)/scan_top $(LANE_FINAL_V) $(LANE_CHAINS) $(TOP_FINAL_V) $(TOP_CHAINS)

checks-reset-x:
	python3 scripts/signoff_reset_x.py $(CHECKS_DIR)/reset_x

# -----------------------------------------------------------------------------
# Failing cases
# -----------------------------------------------------------------------------
# Each check, given its bad input from tests/cases, must fail with the
# message that names the fault. A case that cannot run fails too.
# $(call expect_failure,NAME,MESSAGE,COMMAND)
expect_failure = \
  log=$(CHECKS_DIR)/cases/$(1).log; \
  if $(3) > $$log 2>&1; then echo "$(1): the bad input passed"; status=1; \
  elif grep -q "$(2)" $$log; then echo "$(1): fails as it should ($$(grep -m1 '^FAIL' $$log))"; \
  else echo "$(1): failed without '$(2)', see $$log"; status=1; fi

# These need only the sources and the lane's scan-swapped database, which the
# landing checks build, and take seconds.
checks-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	@status=0; \
	$(call expect_failure,utilization,3 SRAMs in the lane,\
	  UTILIZATION_DB=$(UTILIZATION_DB) UTILIZATION_CASE=tests/cases/utilization_damage.tcl \
	  $(CHECKS_OPENROAD) scripts/signoff_utilization.tcl); \
	$(call expect_failure,idle_power,idle over,python3 scripts/signoff_idle_power.py \
	  tests/cases/idle_power_lane_peak.json tests/cases/idle_power_lane_idle.json \
	  tests/cases/idle_power_top_peak.json tests/cases/idle_power_top_idle.json); \
	$(call expect_failure,slvt,over 32% SLVT,\
	  python3 scripts/signoff_slvt.py tests/cases/slvt_lane.v tests/cases/slvt_top.v); \
	$(call expect_failure,ir_sum,at 1.25 times peak power:,\
	  python3 scripts/signoff_ir_sum.py tests/cases/ir_sum_lane.json tests/cases/ir_sum_top.json); \
	$(call expect_failure,scan_shift,did not shift,python3 scripts/signoff_scan_shift.py \
	  $(CHECKS_DIR)/cases/scan_shift tests/cases/scan_shift_cut.v tests/cases/scan_shift_cut.chains); \
	$(call expect_failure,reset_x,unknown samples,python3 scripts/signoff_reset_x.py \
	  $(CHECKS_DIR)/cases/reset_x rtl/hdec_sync.sv=tests/cases/reset_x_sync.sv); \
	$(call expect_failure,drc_footprint,outside the lanes' SRAMs,python3 scripts/signoff_drc_footprint.py \
	  tests/cases/drc_footprint_markers.txt M4.W.3 tests/cases/drc_footprint_top.def \
	  tests/cases/drc_footprint_lane.def hdec_lane $(DRC_SRAM_LEF)); \
	exit $$status

# Skew and flat timing read both levels' final views and parasitics.
checks-cases-final:
	@mkdir -p $(CHECKS_DIR)/cases
	@status=0; \
	$(call expect_failure,skew,FAIL skew func/SS: skew,\
	  FLAT_CORNER=SS FLAT_SDC=tests/cases/skew_slow_lane.sdc $(CHECKS_STA) scripts/signoff_skew.tcl); \
	$(call expect_failure,flat_timing,negative slack,\
	  FLAT_CORNER=SS FLAT_SDC=tests/cases/flat_timing_short_period.sdc $(CHECKS_STA) scripts/signoff_flat_timing.tcl); \
	exit $$status
