# =============================================================================
# mk/signoff.mk : sign-off runs and the landing checks
# =============================================================================

JOBS ?= 8

.PHONY: ci ci-function signoff

# Function checks of both levels
ci-function:
	signoff run signoff/quezon_hdec.toml -j $(JOBS) --only lock,design,bench --out build/signoff/quezon_hdec.function
	signoff run signoff/hdec_lane.toml -j $(JOBS) --only lock,design,bench --out build/signoff/hdec_lane.function

# Landing checks: function, lane flow through global placement, early runs
ci:
	$(MAKE) -j 3 --output-sync=target ci-function ci-lane ci-top
	@echo "3 passed, 0 failed"
