# =============================================================================
# model.mk : protocol models and decode proof
# =============================================================================

.PHONY: model model-faults formal formal-fault

# -----------------------------------------------------------------------------
# Protocol models (rumur), run outside CI
# -----------------------------------------------------------------------------
MODEL_DIR   := build/model
MODELS      := hdec_messages hdec_pipeline
RUMUR_FLAGS := --threads 2 --pack-state off
MODEL_CC    := cc -O2 -mcx16

# A run passes only with exit 0 and "No error found"
model:
	@mkdir -p $(MODEL_DIR)
	@status=0; \
	for name in $(MODELS); do \
	  base=$(MODEL_DIR)/$$name; \
	  rm -f $$base $$base.log; \
	  rumur $(RUMUR_FLAGS) model/$$name.m -o $$base.c > /dev/null \
	    && $(MODEL_CC) -o $$base $$base.c -lpthread \
	    && timeout 1200 $$base > $$base.log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q "No error found" $$base.log; then \
	    echo "$$name: pass, $$(grep -A2 'State Space Explored' $$base.log | tail -1 | sed 's/^\s*//')"; \
	  else \
	    echo "$$name: FAIL, see $$base.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Fault runs: each protocol choice undone in turn must give its error
# -----------------------------------------------------------------------------
# model:constant:value:expected error, with dots for spaces
MODEL_FAULTS := \
  hdec_pipeline:ACTIVATE_DELAY:1:sees.part.of.an.extent \
  hdec_pipeline:DRAIN_SETTLE:1:reaches.a.channel.after.the.next.owner \
  hdec_pipeline:HOLD_SETTLE:0:configuration.changes.under.a.request \
  hdec_pipeline:RELEASE_WAITS_DRAIN:false:reaches.a.channel.after.the.next.owner \
  hdec_pipeline:RELEASE_SCRUBS:false:sees.part.of.an.extent \
  hdec_pipeline:BIST_WAITS_DRAIN:false:reaches.a.channel.after.the.next.owner \
  hdec_pipeline:GATE_ON_COMPLETION:false:stage.C.stalls.on.the.completion.queue \
  hdec_pipeline:IDLE_COVERS_INPUT:true:deadlock \
  hdec_messages:CLEAR_AFTER_RESET:false:sees.part.of.an.extent \
  hdec_messages:RELEASE_SCRUBS:false:sees.part.of.an.extent \
  hdec_messages:RELEASE_WAITS_DRAIN:false:reaches.a.channel.after.the.next.owner \
  hdec_messages:RELEASE_WAITS_PASSES:false:reaches.a.channel.after.the.next.owner \
  hdec_messages:ADD_WAITS_CHECKS:false:sees.part.of.an.extent \
  hdec_messages:HOLD_WAITS_DELIVERY:false:BIST.with.a.request.between.read.and.check \
  hdec_messages:BIST_WAITS_DRAIN:false:reaches.a.channel.after.the.next.owner \
  hdec_messages:CONFIG_BUSY_ERROR:false:uses.parts.of.two.configurations \
  hdec_messages:COUNT_BEFORE_SEND:false:send.of.a.request.that.was.never.counted

model-faults:
	@mkdir -p $(MODEL_DIR)/faults
	@status=0; \
	for fault in $(MODEL_FAULTS); do \
	  IFS=: read name constant value expected <<< "$$fault"; \
	  base=$(MODEL_DIR)/faults/$${name}_$${constant}; \
	  sed -E "s/^(  $$constant +: +)[^;]+;/\1$$value;/" model/$$name.m > $$base.m; \
	  if ! grep -qE "^  $$constant +: +$$value;" $$base.m; then \
	    echo "$$name $$constant: constant not found"; status=1; continue; \
	  fi; \
	  rumur $(RUMUR_FLAGS) $$base.m -o $$base.c > /dev/null \
	    && $(MODEL_CC) -o $$base $$base.c -lpthread \
	    && { timeout 1200 $$base > $$base.log 2>&1; true; }; \
	  if grep -qE "$$expected" $$base.log && ! grep -q "No error found" $$base.log; then \
	    echo "$$name $$constant=$$value: caught ($$(grep -m1 -oE "$$expected" $$base.log | tr . ' '))"; \
	  else \
	    echo "$$name $$constant=$$value: NOT CAUGHT, see $$base.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Decode map proof (sby, z3 and pdr), at most four solvers at once
# -----------------------------------------------------------------------------
FORMAL_DIR  := build/formal
FORMAL_JOBS := 4

# The task list comes from the sby file, three-way settings first
formal:
	@mkdir -p $(FORMAL_DIR)
	@sby --dumptasks formal/decode_map.sby > $(FORMAL_DIR)/tasks.txt
	@xargs -P $(FORMAL_JOBS) -I {} sh -c \
	    'sby -f -d $(FORMAL_DIR)/{} formal/decode_map.sby {} > $(FORMAL_DIR)/{}.log 2>&1; echo "{} $$?"' \
	  < $(FORMAL_DIR)/tasks.txt > $(FORMAL_DIR)/results.txt
	@expected=$$(wc -l < $(FORMAL_DIR)/tasks.txt); \
	total=$$(wc -l < $(FORMAL_DIR)/results.txt); \
	failed=$$(awk '$$2 != 0' $(FORMAL_DIR)/results.txt | wc -l); \
	awk '$$2 != 0 {print "FAIL " $$1 " (sby exit " $$2 "), see $(FORMAL_DIR)/" $$1 ".log"}' $(FORMAL_DIR)/results.txt; \
	echo "formal: $$((total - failed)) passed, $$failed failed"; \
	[ "$$expected" -gt 0 ] && [ "$$total" -eq "$$expected" ] && [ "$$failed" -eq 0 ]

# A copy of the decode that leaves the port bits in the channel address must
# fail both the interleave proof and the bare pair check
formal-fault:
	@mkdir -p $(FORMAL_DIR)/fault/rtl $(FORMAL_DIR)/fault/formal
	@cp rtl/hdec_pkg.sv formal/decode_map_prop.sv $(FORMAL_DIR)/fault/
	@mv $(FORMAL_DIR)/fault/hdec_pkg.sv $(FORMAL_DIR)/fault/rtl/
	@mv $(FORMAL_DIR)/fault/decode_map_prop.sv $(FORMAL_DIR)/fault/formal/
	@sed 's/"map": 0/"map": 3/' formal/decode_map.sby > $(FORMAL_DIR)/fault/formal/decode_map.sby
	@sed 's/((i < 6 + g) ? dpa\[i\] : dpa\[i+3\])/dpa[i]/' rtl/hdec_lane_decode.sv \
	  > $(FORMAL_DIR)/fault/rtl/hdec_lane_decode.sv
	@! cmp -s rtl/hdec_lane_decode.sv $(FORMAL_DIR)/fault/rtl/hdec_lane_decode.sv \
	  || { echo "formal-fault: the fault did not apply"; exit 1; }
	@cd $(FORMAL_DIR)/fault && status=0; \
	for task in interleave map_w0_g0; do \
	  sby -f -d $$task formal/decode_map.sby $$task > $$task.log 2>&1; \
	  rc=$$?; \
	  if [ $$rc -eq 2 ]; then \
	    echo "formal-fault: $$task caught, $$(grep -m1 'failed assertion' $$task.log | sed 's/.*summary: *//')"; \
	  else \
	    echo "formal-fault: $$task NOT CAUGHT (sby exit $$rc), see $(FORMAL_DIR)/fault/$$task.log"; status=1; \
	  fi; \
	done; \
	exit $$status
