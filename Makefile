# =============================================================================
# Makefile : build, flow and sign-off entry points
# =============================================================================

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all lint bench model flow signoff clean

all: flow

# Stage makefiles
-include mk/sim.mk
-include mk/model.mk
-include mk/lane.mk
-include mk/top.mk
-include mk/signoff.mk
-include mk/handoff.mk
-include mk/checks.mk
-include mk/bist.mk

clean:
	rm -rf build/*
