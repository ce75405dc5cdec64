# GATE-LEVEL MODELS
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME
TEST_BUILD  := $(BUILD)/gates
CELL_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RVT_MODELS  := $(wildcard $(CELL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CELL_DIR)/empty.v
CELL_COPIES := $(TEST_BUILD)/cells/asap7sc7p5t_L.v $(TEST_BUILD)/cells/asap7sc7p5t_SL.v
GATE_MODELS := $(RVT_MODELS) $(CELL_COPIES) $(wildcard tb/macros/*.sv)

# The kit models its RVT cells only. LVT and SLVT cells behave the same, so they are simulated with
# copies of the RVT models under their own names.
$(TEST_BUILD)/cells/asap7sc7p5t_%.v: $(RVT_MODELS)
	@mkdir -p $(@D)
	@cat $(RVT_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# SCAN SHIFT
SCAN_DB    ?= $(BUILD)/6_final.odb
SCAN_LOG   ?= $(BUILD)/logs/4_1_global.log
SCAN_BUILD := $(TEST_BUILD)/scan
SCAN_FAULTS := swap tie enable

scan_env = PNR="$(PNR)" SCAN_DB=$(SCAN_DB) SCAN_LOG=$(SCAN_LOG) GATE_MODELS="$(GATE_MODELS)"
shift_sim = $(call sim_netlist,$(1)/files.f,scan_shift_tb,+chains=$(2))

.PHONY: scan-shift scan-shift-fault
scan-shift: $(CELL_COPIES)
	@$(scan_env) SHIFT_SIM="$(call shift_sim,$(SCAN_BUILD),$(SCAN_BUILD)/table.txt)" \
	  tests/scan/shift.sh $(SCAN_BUILD) none

# Each damaged netlist is simulated against the chains of the sound database, and both the chain
# checks and the shift must fail on it.
scan-shift-fault: $(CELL_COPIES)
	@$(scan_env) SHIFT_SIM= tests/scan/shift.sh $(SCAN_BUILD) none > $(SCAN_BUILD)_trace.log 2>&1 || \
	  { cat $(SCAN_BUILD)_trace.log; echo "scan shift fault: FAIL, the sound database does not pass the chain checks"; exit 1; }
	@caught=0; \
	for fault in $(SCAN_FAULTS); do \
	  dir=$(SCAN_BUILD)_fault/$$fault; mkdir -p $$dir; \
	  $(scan_env) SHIFT_SIM="$(call shift_sim,$$dir,$(SCAN_BUILD)/table.txt)" \
	    tests/scan/shift.sh $$dir $$fault > $$dir/run.log 2>&1; status=$$?; \
	  grep -E '^(damage|FAIL|result)' $$dir/run.log | head -8; \
	  if [ $$status -ne 0 ] && grep -q '^result chains FAIL' $$dir/run.log && grep -q '^result shift FAIL' $$dir/run.log; then \
	    caught=$$((caught + 1)); echo "pass: $$fault caught"; \
	  else \
	    echo "FAIL: $$fault not caught"; \
	  fi; \
	done; \
	if [ $$caught -eq $(words $(SCAN_FAULTS)) ]; then \
	  echo "scan shift fault: PASS, the checks fail on $$caught of $(words $(SCAN_FAULTS)) damaged netlists"; \
	else \
	  echo "scan shift fault: FAIL, the checks fail on only $$caught of $(words $(SCAN_FAULTS)) damaged netlists"; exit 1; \
	fi
