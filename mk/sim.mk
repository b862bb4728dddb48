# =============================================================================
# mk/sim.mk : top-level testbench under Verilator
# =============================================================================

BENCH_DIR      := build/bench
BENCH_JOBS     := 4
BENCH_TOP      := $(shell jq -r '.bench.top' design.json)
BENCH_RTL      := $(shell jq -r '.files[]' design.json)
BENCH_FILES    := $(shell jq -r '.bench.files[]' design.json)
BENCH_PERIOD   := $(shell jq -r '.clocks[0].period_ns' design.json)
BENCH_PROGRAM  := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------
# The SRAM models are the bench's own, with plain writes and a fault that the
# bench arms. They read a package of the bench, which therefore compiles
# first. The kit's ICG model needs timing checks that Verilator lacks, so a
# latch and an AND stand in for it.
BENCH_MODELS   := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
BENCH_PACKAGES := $(shell grep -L '^ *module' $(BENCH_FILES))
BENCH_MODULES  := $(filter-out $(BENCH_PACKAGES),$(BENCH_FILES))

$(BENCH_DIR)/icg_model.sv: mk/sim.mk
	mkdir -p $(BENCH_DIR)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);' \
	  '  reg enable_latch;' \
	  '  always_latch if (!CLK) enable_latch <= ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS) $(BENCH_DIR)/icg_model.sv design.json
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj \
	  $(BENCH_PACKAGES) $(BENCH_DIR)/icg_model.sv $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_MODULES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_PROGRAM)

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# Each run passes when its last line, Verilator's own report aside, is
# BENCH PASS and no line says BENCH FAIL.
bench: $(BENCH_PROGRAM)
	@jq -r '.bench.plusargs[]' design.json | \
	  xargs -P $(BENCH_JOBS) -I {} sh -c \
	    'name=$$(echo "{}" | sed "s/^+//; s/ +/,/g"); \
	     $(BENCH_PROGRAM) {} +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	     last=$$(grep -v "^- " $(BENCH_DIR)/$$name.log | grep -v "^\s*$$" | tail -n 1); \
	     seconds=$$(sed -n "s/^- Verilator: cpu \([0-9.]*\) s.*/\1/p" $(BENCH_DIR)/$$name.log); \
	     if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$name.log; \
	     then echo "PASS $$name ($$seconds s)"; else echo "FAIL $$name ($$seconds s): $$last"; fi' \
	  | tee $(BENCH_DIR)/summary.txt
	@passed=$$(grep -c '^PASS' $(BENCH_DIR)/summary.txt); \
	 failed=$$(grep -c '^FAIL' $(BENCH_DIR)/summary.txt); \
	 echo "$$passed passed, $$failed failed"; \
	 [ "$$failed" -eq 0 ] && [ "$$passed" -gt 0 ]
