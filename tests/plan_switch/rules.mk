# PLAN SWITCH AND CORE RESET BENCH
PLAN_SWITCH_DIR    := tests/plan_switch
PLAN_SWITCH_BUILD  ?= $(BUILD)/plan_switch
PLAN_SWITCH_LOGS   := $(PLAN_SWITCH_BUILD)/logs
NETLIST            ?= $(BUILD)/synth.v
PLAN_SWITCH_SEED   ?= $(SIM_SEED)
PLAN_SWITCH_DWELL  ?= 10000
PLAN_SWITCH_FAULT_DWELL ?= 2000

PLAN_SWITCH_KIT    := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
PLAN_SWITCH_CELLS  := $(wildcard $(PLAN_SWITCH_KIT)/asap7sc7p5t_*.v)
PLAN_SWITCH_DESIGN := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
PLAN_SWITCH_BENCH  := $(sort $(wildcard tb/macros/*.sv)) tb/qfe_tb_ahb_master.sv $(PLAN_SWITCH_DIR)/plan_switch_clock.sv
PLAN_SWITCH_TB     := $(PLAN_SWITCH_DIR)/plan_switch_tb.sv
PLAN_SWITCH_RTL    := $(PLAN_SWITCH_DESIGN) $(PLAN_SWITCH_CELLS) $(PLAN_SWITCH_BENCH) $(PLAN_SWITCH_DIR)/probe_rtl.sv $(PLAN_SWITCH_TB)

.PHONY: plan-switch-rtl plan-switch-netlist plan-switch-fault

# $(call plan_switch_list,FILE,SOURCES): one source a line; no cell models means no run
define plan_switch_list
	@mkdir -p $(dir $(1)) $(PLAN_SWITCH_LOGS)
	@test -n "$(PLAN_SWITCH_CELLS)" || { echo "plan switch: FAIL, no cell models in $(PLAN_SWITCH_KIT)"; exit 1; }
	@printf '%s\n' $(2) > $(1)
endef

# $(call plan_switch_runs,LABEL,FILELIST,BINDING,PLUSARGS): the switch run, the reset run and the closing line
define plan_switch_runs
	@status=0; for test in switch reset; do \
	  start=$$(date +%s); \
	  $(call $(3),$(2),plan_switch_tb,+test=$$test +seed=$(PLAN_SWITCH_SEED) +dwell_ns=$(PLAN_SWITCH_DWELL) $(4)) \
	    > $(PLAN_SWITCH_LOGS)/$(1)_$$test.log 2>&1 || status=1; \
	  echo $$(( $$(date +%s) - start )) > $(PLAN_SWITCH_LOGS)/$(1)_$$test.seconds; \
	done; \
	python3 $(PLAN_SWITCH_DIR)/summary.py $(1) $$status $(PLAN_SWITCH_LOGS)/$(1) --seed $(PLAN_SWITCH_SEED)
endef

# RTL
plan-switch-rtl:
	$(call plan_switch_list,$(PLAN_SWITCH_BUILD)/rtl.f,$(PLAN_SWITCH_RTL))
	$(call plan_switch_runs,rtl,$(PLAN_SWITCH_BUILD)/rtl.f,sim_run,)

# NETLIST
# The kit has models of the regular-Vt cells only, and synthesis mixes thresholds, so the LVT and
# SLVT models are copies under the other names. Their UDPs are left out, because the originals
# already define them. The kit's empty models stand for the tap and filler cells of a placed netlist.
PLAN_SWITCH_VT := $(foreach vt,L SL,$(patsubst %.v,$(PLAN_SWITCH_BUILD)/cells/%_$(vt).v,$(notdir $(PLAN_SWITCH_CELLS))))
PLAN_SWITCH_GATES := $(PLAN_SWITCH_CELLS) $(PLAN_SWITCH_VT) $(PLAN_SWITCH_KIT)/empty.v

$(PLAN_SWITCH_BUILD)/cells/stamp: $(PLAN_SWITCH_CELLS)
	@mkdir -p $(@D)
	@for model in $(PLAN_SWITCH_CELLS); do for vt in L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^primitive/,/^endprimitive/d' $$model \
	    > $(@D)/$$(basename $$model .v)_$$vt.v; \
	done; done
	@touch $@

# $(call plan_switch_netlist_list,FILE,NETLIST)
plan_switch_netlist_list = $(call plan_switch_list,$(1),\
  $(PLAN_SWITCH_GATES) $(2) $(PLAN_SWITCH_BENCH) $(PLAN_SWITCH_DIR)/probe_netlist.sv $(PLAN_SWITCH_TB))

plan-switch-netlist: $(PLAN_SWITCH_BUILD)/cells/stamp
	@test -f $(NETLIST) || { echo "plan switch: FAIL, no netlist at $(NETLIST)"; exit 1; }
	@cp $(NETLIST) $(PLAN_SWITCH_BUILD)/netlist.v
	$(call plan_switch_netlist_list,$(PLAN_SWITCH_BUILD)/netlist.f,$(PLAN_SWITCH_BUILD)/netlist.v)
	$(call plan_switch_runs,netlist,$(PLAN_SWITCH_BUILD)/netlist.f,sim_netlist,)

# BAD INPUTS
# Every check must fail once: bounds moved past the measured figures, a sample source that stops,
# and faults in a copy of the clock control RTL or of the netlist. summary.py holds the failure
# that each bad input must give.
PLAN_SWITCH_FAULTS  := $(PLAN_SWITCH_BUILD)/fault
PLAN_SWITCH_RESULTS := $(PLAN_SWITCH_LOGS)/fault_results.txt

# $(call plan_switch_rtl_fault,NAME): filelist with the clock control replaced by a faulty copy
define plan_switch_rtl_fault
	@mkdir -p $(PLAN_SWITCH_FAULTS)/$(1)
	@python3 $(PLAN_SWITCH_DIR)/fault.py rtl $(1) rtl/qfe_clock_control.sv $(PLAN_SWITCH_FAULTS)/$(1)/qfe_clock_control.sv
	$(call plan_switch_list,$(PLAN_SWITCH_FAULTS)/$(1)/rtl.f,\
	  $(subst rtl/qfe_clock_control.sv,$(PLAN_SWITCH_FAULTS)/$(1)/qfe_clock_control.sv,$(PLAN_SWITCH_RTL)))
endef

# $(call plan_switch_fault,LABEL,FILELIST,BINDING,TEST,PLUSARGS)
define plan_switch_fault
	@start=$$(date +%s); \
	$(call $(3),$(2),plan_switch_tb,+test=$(4) +seed=$(PLAN_SWITCH_SEED) +dwell_ns=$(PLAN_SWITCH_FAULT_DWELL) $(5)) \
	  > $(PLAN_SWITCH_LOGS)/fault_$(1).log 2>&1; status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(PLAN_SWITCH_LOGS)/fault_$(1).seconds; \
	python3 $(PLAN_SWITCH_DIR)/summary.py $(1) $$status $(PLAN_SWITCH_LOGS)/fault_$(1) --fault --results $(PLAN_SWITCH_RESULTS)
endef

plan-switch-fault: $(PLAN_SWITCH_BUILD)/cells/stamp
	@test -f $(NETLIST) || { echo "plan switch faults: FAIL, no netlist at $(NETLIST)"; exit 1; }
	@rm -f $(PLAN_SWITCH_RESULTS)
	$(call plan_switch_list,$(PLAN_SWITCH_BUILD)/rtl.f,$(PLAN_SWITCH_RTL))
	$(call plan_switch_fault,phase_bound,$(PLAN_SWITCH_BUILD)/rtl.f,sim_run,switch,+min_phase_ps=480)
	$(call plan_switch_fault,stop_bound,$(PLAN_SWITCH_BUILD)/rtl.f,sim_run,switch,+max_stop_ps=2000)
	$(call plan_switch_fault,no_traffic,$(PLAN_SWITCH_BUILD)/rtl.f,sim_run,switch,+halt_samples_after=3)
	$(call plan_switch_rtl_fault,gate_a_open)
	$(call plan_switch_fault,gate_a_open,$(PLAN_SWITCH_FAULTS)/gate_a_open/rtl.f,sim_run,switch,)
	$(call plan_switch_rtl_fault,gate_b_unknown)
	$(call plan_switch_fault,gate_b_unknown,$(PLAN_SWITCH_FAULTS)/gate_b_unknown/rtl.f,sim_run,switch,)
	$(call plan_switch_rtl_fault,plan_ignored_at_a)
	$(call plan_switch_fault,plan_ignored_at_a_switch,$(PLAN_SWITCH_FAULTS)/plan_ignored_at_a/rtl.f,sim_run,switch,)
	$(call plan_switch_fault,plan_ignored_at_a_reset,$(PLAN_SWITCH_FAULTS)/plan_ignored_at_a/rtl.f,sim_run,reset,)
	$(call plan_switch_rtl_fault,reset_on_raw_clock)
	$(call plan_switch_fault,reset_on_raw_clock,$(PLAN_SWITCH_FAULTS)/reset_on_raw_clock/rtl.f,sim_run,reset,)
	$(call plan_switch_rtl_fault,reset_late)
	$(call plan_switch_fault,reset_late,$(PLAN_SWITCH_FAULTS)/reset_late/rtl.f,sim_run,reset,)
	$(call plan_switch_rtl_fault,status_stuck)
	$(call plan_switch_fault,status_stuck,$(PLAN_SWITCH_FAULTS)/status_stuck/rtl.f,sim_run,switch,)
	@mkdir -p $(PLAN_SWITCH_FAULTS)/netlist_gate_a_open
	@python3 $(PLAN_SWITCH_DIR)/fault.py netlist gate_a_open $(NETLIST) $(PLAN_SWITCH_FAULTS)/netlist_gate_a_open/netlist.v
	$(call plan_switch_netlist_list,$(PLAN_SWITCH_FAULTS)/netlist_gate_a_open/netlist.f,$(PLAN_SWITCH_FAULTS)/netlist_gate_a_open/netlist.v)
	$(call plan_switch_fault,netlist_gate_a_open,$(PLAN_SWITCH_FAULTS)/netlist_gate_a_open/netlist.f,sim_netlist,switch,)
	@python3 $(PLAN_SWITCH_DIR)/summary.py --tally --results $(PLAN_SWITCH_RESULTS)
