# =============================================================================
# mk/bist.mk : memory BIST on the final netlists of both levels
# =============================================================================

BIST_DIR      := build/bist_final
BIST_JOBS     := 4
BIST_PERIOD   := $(shell jq -r '.clocks[0].period_ns' design.json)
BIST_PROGRAM  := $(BIST_DIR)/obj/Vquezon_hdec_tb
LANE_FINAL_V  ?= build/signoff/hdec_lane/layout/final.v
TOP_FINAL_V   ?= build/signoff/quezon_hdec/layout/final.v

# Lane 2, bank 1 (BIST_FAIL bit 9), named as the lane netlist names it
BIST_FAULT    ?= u_lane2.u_table/g_bank[1].u_sram/u_mem

.PHONY: bist-final bist-final-build FORCE

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------
# The kit's cell models cover RVT only, so each is copied for LVT and SLVT.
# Flop outputs get 50 ps, because the clock buffers have no delay and a flop
# would otherwise see its neighbour's new value on the same edge. The kit's
# clock gate model is used as it is. The SRAMs are the bench's own models,
# which take the armed faults. The gates that feed only the kit's timing
# checks are left out, which Verilator ignores anyway, to keep the model small.
BIST_KIT_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
BIST_MODELS    := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v

$(BIST_DIR)/asap7_cells.v: $(BIST_KIT_CELLS) mk/bist.mk
	mkdir -p $(BIST_DIR)
	cat $(BIST_KIT_CELLS) | sed -E 's/\bbuf \((QN?), (int_fwire_IQN?)\);/buf #0.05 (\1, \2);/' | \
	  perl -0pe 's/(\/\/ Additional timing gates).*?(\n\s*specify)/$$1$$2/gs' > $@.rvt
	for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $@.rvt; done > $@
	rm $@.rvt

# The build follows the netlist paths as well as their dates
$(BIST_DIR)/netlists.txt: FORCE
	mkdir -p $(BIST_DIR)
	echo "$(abspath $(LANE_FINAL_V)) $(abspath $(TOP_FINAL_V))" | cmp -s - $@ || \
	  echo "$(abspath $(LANE_FINAL_V)) $(abspath $(TOP_FINAL_V))" > $@

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
# The C++ is compiled without optimization. At -Os the compile units ran for
# over five minutes each without finishing, while at -O0 all eight take about
# ten minutes on four jobs.
$(BIST_PROGRAM): $(BIST_DIR)/asap7_cells.v $(BIST_DIR)/netlists.txt $(LANE_FINAL_V) $(TOP_FINAL_V) \
                 $(BIST_MODELS) $(BENCH_FILES) design.json
	verilator --binary --timing -j $(BIST_JOBS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-MODDUP \
	  --top-module $(BENCH_TOP) --Mdir $(BIST_DIR)/obj \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(BENCH_PACKAGES) $(BIST_DIR)/asap7_cells.v $(BIST_MODELS) $(LANE_FINAL_V) $(TOP_FINAL_V) $(BENCH_MODULES) \
	  > $(BIST_DIR)/build.log 2>&1 || { tail -n 30 $(BIST_DIR)/build.log; exit 1; }

bist-final-build: $(BIST_PROGRAM)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# The bist run passes on the bench's pass line alone. The fault run must also
# read back exactly one fail bit, the one that the bench expects for the
# memory that BIST_FAULT names.
bist-final: $(BIST_PROGRAM)
	@$(BIST_PROGRAM) +test=bist +period_ns=$(BIST_PERIOD) > $(BIST_DIR)/bist.log 2>&1 & \
	 $(BIST_PROGRAM) +test=bist_fault '+fault_memory=$(BIST_FAULT)' +period_ns=$(BIST_PERIOD) \
	   > $(BIST_DIR)/bist_fault.log 2>&1 & \
	 wait
	@status=0; \
	for run in bist bist_fault; do \
	  log=$(BIST_DIR)/$$run.log; \
	  last=$$(grep -v "^- " $$log | grep -v "^\s*$$" | tail -n 1); \
	  seconds=$$(sed -n "s/^- Verilator: .*walltime \([0-9.]*\) s.*/\1/p" $$log); \
	  grep -E "^(fault|BIST [0-9]+ (done|fail bits))" $$log; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
	    echo "FAIL $$run ($${seconds:-no} s): $$last"; status=1; continue; \
	  fi; \
	  if [ $$run = bist_fault ]; then \
	    read -r seen expected <<< "$$(sed -n 's/^BIST 1 fail bits: BIST_FAIL \([0-9a-f]*\), expected \([0-9a-f]*\):.*/\1 \2/p' $$log)"; \
	    bits=$$((16#$${seen:-0})); \
	    if [ -z "$$seen" ] || [ "$$seen" != "$$expected" ] || [ $$bits -eq 0 ] || [ $$((bits & (bits - 1))) -ne 0 ]; then \
	      echo "FAIL $$run ($$seconds s): BIST_FAIL '$$seen', expected '$$expected' with one bit"; status=1; continue; \
	    fi; \
	  fi; \
	  echo "PASS $$run ($$seconds s)"; \
	done; \
	exit $$status
