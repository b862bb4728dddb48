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
signoff-lane: lane-final
	signoff run signoff/hdec_lane.toml -j 8 --out build/signoff/hdec_lane

signoff-top: top-final signoff-lane
	signoff run signoff/quezon_hdec.toml -j 8 --out build/signoff/quezon_hdec

signoff: signoff-top
	$(MAKE) checks
