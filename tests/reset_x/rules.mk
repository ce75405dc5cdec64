# RESET FROM UNKNOWN STATE
# The cell models, TEST_BUILD and SCAN_DB come from tests/scan/rules.mk, which must be included first.
RESET_DB    ?= $(SCAN_DB)
RESET_BUILD := $(TEST_BUILD)/reset_x
RESET_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RESET_CUT   := u_clock_control.token_a$$* u_clock_control.u_reset_a.stage2$$*
RESET_PORTS := ts_tvalid ts_tlast ts_tuser ts_tid ahb_hreadyout ahb_hresp

reset_env = PNR="$(PNR)" RESET_DB=$(RESET_DB) TRACE_PORTS="$(RESET_PORTS)" GATE_MODELS="$(GATE_MODELS)" \
  RTL_FILES="$(RESET_RTL)" RTL_MODELS="$(filter-out %empty.v,$(RVT_MODELS)) $(wildcard tb/macros/*.sv)"

.PHONY: reset-x reset-x-fault
reset-x: $(CELL_COPIES)
	@start=$$(date +%s); \
	$(reset_env) RESET_SIM="$(call sim_run,$(RESET_BUILD)/rtl/files.f,reset_x_tb,)" \
	  tests/reset_x/run.sh $(RESET_BUILD)/rtl rtl > $(RESET_BUILD)_rtl.log 2>&1; \
	$(reset_env) RESET_SIM="$(call sim_netlist,$(RESET_BUILD)/netlist/files.f,reset_x_tb,)" \
	  tests/reset_x/run.sh $(RESET_BUILD)/netlist netlist > $(RESET_BUILD)_netlist.log 2>&1; \
	cat $(RESET_BUILD)_rtl.log $(RESET_BUILD)_netlist.log | grep -v '^result'; \
	results=$$(cat $(RESET_BUILD)_rtl.log $(RESET_BUILD)_netlist.log | sed -n 's/^result //p'); \
	echo "$$results"; \
	runs=$$(echo "$$results" | grep -c ' PASS '); \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$runs -eq 4 ]; then \
	  echo "reset x: PASS, rtl and netlist, both release orders, no control output unknown, $$seconds s"; \
	else \
	  echo "reset x: FAIL, $$runs of 4 runs pass, unknown: $$(echo "$$results" | sed -n 's/^\([a-z]*\) \([a-z_]*\) FAIL.*unknown: /\1 \2: /p' | paste -sd';' - | sed 's/;/; /g'), $$seconds s"; \
	  exit 1; \
	fi

# The reset of token_a, which steers gate A of the core clock mux, is cut in a copy of the netlist.
# The check must then find gate A's enable unknown.
reset-x-fault: $(CELL_COPIES)
	@$(reset_env) QFE_RESET_CUT='$(RESET_CUT)' \
	  RESET_SIM="$(call sim_netlist,$(RESET_BUILD)_fault/files.f,reset_x_tb,)" \
	  tests/reset_x/run.sh $(RESET_BUILD)_fault netlist > $(RESET_BUILD)_fault.log 2>&1; \
	status=$$?; \
	grep -E '^(cut|result)' $(RESET_BUILD)_fault.log | cut -c1-200; \
	caught=$$(grep -c '^netlist FAIL: u_clock_control.u_gate_a ENA unknown' $(RESET_BUILD)_fault.log); \
	if [ $$status -ne 0 ] && [ $$caught -eq 2 ]; then \
	  echo "reset x fault: PASS, the check finds gate A's enable unknown once token_a's reset is cut"; \
	else \
	  echo "reset x fault: FAIL, the check misses the cut reset of token_a"; exit 1; \
	fi
