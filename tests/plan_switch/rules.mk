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

.PHONY: plan-switch-rtl plan-switch-netlist plan-switch-fault plan-switch-sdf plan-switch-sdf-fault

# $(call plan_switch_list,FILE,SOURCES): one source a line; no cell models means no run
define plan_switch_list
	@mkdir -p $(dir $(1)) $(PLAN_SWITCH_LOGS)
	@test -n "$(PLAN_SWITCH_CELLS)" || { echo "plan switch: FAIL, no cell models in $(PLAN_SWITCH_KIT)"; exit 1; }
	@printf '%s\n' $(2) > $(1)
endef

# $(call plan_switch_runs,LABEL,FILELIST,BINDING,PLUSARGS,JUDGE): the switch run, the reset run and the closing line
define plan_switch_runs
	@status=0; for test in switch reset; do \
	  start=$$(date +%s); \
	  $(call $(3),$(2),plan_switch_tb,+test=$$test +seed=$(PLAN_SWITCH_SEED) +dwell_ns=$(PLAN_SWITCH_DWELL) $(4)) \
	    > $(PLAN_SWITCH_LOGS)/$(1)_$$test.log 2>&1 || status=1; \
	  echo $$(( $$(date +%s) - start )) > $(PLAN_SWITCH_LOGS)/$(1)_$$test.seconds; \
	done; \
	python3 $(PLAN_SWITCH_DIR)/summary.py $(1) $$status $(PLAN_SWITCH_LOGS)/$(1) --seed $(PLAN_SWITCH_SEED) $(5)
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

# $(call plan_switch_fault,LABEL,FILELIST,BINDING,TEST,PLUSARGS,JUDGE)
define plan_switch_fault
	@start=$$(date +%s); \
	$(call $(3),$(2),plan_switch_tb,+test=$(4) +seed=$(PLAN_SWITCH_SEED) +dwell_ns=$(PLAN_SWITCH_FAULT_DWELL) $(5)) \
	  > $(PLAN_SWITCH_LOGS)/fault_$(1).log 2>&1; status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(PLAN_SWITCH_LOGS)/fault_$(1).seconds; \
	python3 $(PLAN_SWITCH_DIR)/summary.py $(1) $$status $(PLAN_SWITCH_LOGS)/fault_$(1) --fault --results $(PLAN_SWITCH_RESULTS) $(6)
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

# ANNOTATED NETLIST
# The routed netlist of PLAN_SWITCH_LAYOUT runs with delays from its own extraction, one SDF a corner,
# each written in a session that loads that corner alone. Only the clock control cells and their
# fan-in up to registers and ports keep their delays (sdf_scope.py). The ck_core tree and the rest of
# the core stay at zero delay, so the samples and the core registers see ck_core at the mux output.
# Timing checks are off in the binding, because the synchronizers sample asynchronous inputs on
# purpose and the simulator models no metastability.
PLAN_SWITCH_LAYOUT  ?= $(BUILD)
PLAN_SWITCH_SDF_DIR := $(PLAN_SWITCH_BUILD)/sdf
PLAN_SWITCH_SPEF    ?= $(PLAN_SWITCH_SDF_DIR)/6_final.spef
PLAN_SWITCH_SDF_SIM ?= sim_sdf
PLAN_SWITCH_THREADS ?= 2
PLAN_SWITCH_ASSERT_WAIT ?= 400
PLAN_SWITCH_SDF_DWELL ?= 2000
PLAN_SWITCH_SDF_MIN_PHASE ?= 470
PLAN_SWITCH_SDF_FAULT_MIN_PHASE := 440

PLAN_SWITCH_SDF_MODELS  := $(PLAN_SWITCH_CELLS) $(PLAN_SWITCH_VT)
PLAN_SWITCH_SDF_NETLIST := $(PLAN_SWITCH_SDF_DIR)/netlist.v
PLAN_SWITCH_SDF_ARGS    := +assert_wait_ps=$(PLAN_SWITCH_ASSERT_WAIT) +scan_clock_off

# $(call plan_switch_sdf_with,SDF,SIDE,FILELIST,TOP,PLUSARGS), SIDE min or max
plan_switch_sdf_with = $(call $(PLAN_SWITCH_SDF_SIM),$(3),$(4),$(5),$(1),plan_switch_tb.dut,$(2))

define plan_switch_sdf_ready
	$(if $(value $(PLAN_SWITCH_SDF_SIM)),,@echo "plan switch: FAIL, no simulator binding $(PLAN_SWITCH_SDF_SIM) for SDF"; exit 1)
	@test -f $(PLAN_SWITCH_LAYOUT)/6_final.v || { echo "plan switch: FAIL, no routed netlist in $(PLAN_SWITCH_LAYOUT)"; exit 1; }
	$(call plan_switch_netlist_list,$(PLAN_SWITCH_SDF_DIR)/netlist.f,$(PLAN_SWITCH_SDF_NETLIST))
endef

$(PLAN_SWITCH_SDF_NETLIST): $(PLAN_SWITCH_LAYOUT)/6_final.v
	@mkdir -p $(@D)
	@cp $< $@

# The flow's own extraction runs on a link to the final database, because it writes beside it.
$(PLAN_SWITCH_SDF_DIR)/6_final.spef: $(PLAN_SWITCH_LAYOUT)/6_final.odb flow/extract.tcl
	@mkdir -p $(@D) $(PLAN_SWITCH_LOGS)
	@ln -sf $(abspath $<) $(@D)/6_final.odb
	@QFE_BUILD=$(@D) QFE_FROM=6_final QFE_THREADS=$(PLAN_SWITCH_THREADS) $(PNR) -exit flow/extract.tcl \
	  > $(PLAN_SWITCH_LOGS)/sdf_extract.log 2>&1 || { tail -20 $(PLAN_SWITCH_LOGS)/sdf_extract.log; exit 1; }

$(PLAN_SWITCH_SDF_DIR)/%_full.sdf: $(PLAN_SWITCH_SPEF) $(PLAN_SWITCH_DIR)/write_sdf.tcl flow/setup.tcl
	@mkdir -p $(@D) $(PLAN_SWITCH_LOGS)
	@QFE_CORNERS=$* QFE_THREADS=$(PLAN_SWITCH_THREADS) PLAN_SWITCH_DB=$(PLAN_SWITCH_LAYOUT)/6_final.odb \
	  PLAN_SWITCH_SPEF=$(PLAN_SWITCH_SPEF) PLAN_SWITCH_SDF=$@ $(PNR) -exit $(PLAN_SWITCH_DIR)/write_sdf.tcl \
	  > $(PLAN_SWITCH_LOGS)/sdf_$*.log 2>&1 || { tail -20 $(PLAN_SWITCH_LOGS)/sdf_$*.log; exit 1; }
	@grep '^sdf $*' $(PLAN_SWITCH_LOGS)/sdf_$*.log

.SECONDARY: $(PLAN_SWITCH_SDF_DIR)/slow_full.sdf $(PLAN_SWITCH_SDF_DIR)/fast_full.sdf
$(PLAN_SWITCH_SDF_DIR)/%.sdf: $(PLAN_SWITCH_SDF_DIR)/%_full.sdf $(PLAN_SWITCH_SDF_NETLIST) $(PLAN_SWITCH_DIR)/sdf_scope.py $(PLAN_SWITCH_BUILD)/cells/stamp
	@python3 $(PLAN_SWITCH_DIR)/sdf_scope.py $(PLAN_SWITCH_SDF_NETLIST) $< $@ --models $(PLAN_SWITCH_SDF_MODELS) \
	  --list $(PLAN_SWITCH_SDF_DIR)/scope_$*.txt

# Slow delays are taken from the late side of each file, fast delays from the early side. The core
# reset reaches the synchronizer output through the port buffer and the reset tree (about 280 ps at
# the slow corner), so it may assert up to PLAN_SWITCH_ASSERT_WAIT ps after core_rst_n falls. That
# is still far short of the ck_b period that a reset clocked by ck_core could wait in plan B. The
# runs are about 12 times slower than at zero delay, so each event is followed by
# PLAN_SWITCH_SDF_DWELL ns of traffic.
plan-switch-sdf: $(PLAN_SWITCH_BUILD)/cells/stamp $(PLAN_SWITCH_SDF_NETLIST) $(PLAN_SWITCH_SDF_DIR)/slow.sdf $(PLAN_SWITCH_SDF_DIR)/fast.sdf
	$(call plan_switch_sdf_ready)
	@failed=0; for corner in slow fast; do \
	  side=$$(test $$corner = fast && echo min || echo max); status=0; \
	  for test in switch reset; do \
	    start=$$(date +%s); \
	    $(call plan_switch_sdf_with,$(PLAN_SWITCH_SDF_DIR)/$$corner.sdf,$$side,$(PLAN_SWITCH_SDF_DIR)/netlist.f,plan_switch_tb,+test=$$test +seed=$(PLAN_SWITCH_SEED) +dwell_ns=$(PLAN_SWITCH_SDF_DWELL) +min_phase_ps=$(PLAN_SWITCH_SDF_MIN_PHASE) $(PLAN_SWITCH_SDF_ARGS)) \
	      > $(PLAN_SWITCH_LOGS)/sdf_$${corner}_$$test.log 2>&1 || status=1; \
	    echo $$(( $$(date +%s) - start )) > $(PLAN_SWITCH_LOGS)/sdf_$${corner}_$$test.seconds; \
	  done; \
	  python3 $(PLAN_SWITCH_DIR)/summary.py sdf_$$corner $$status $(PLAN_SWITCH_LOGS)/sdf_$$corner \
	    --seed $(PLAN_SWITCH_SEED) --annotated --min-phase $(PLAN_SWITCH_SDF_MIN_PHASE) || failed=1; \
	done; exit $$failed

# BAD INPUTS OF THE ANNOTATED RUN
# Two damaged SDF files at the slow corner: gate A's falling edge 400 ps late, which leaves a short
# low phase of ck_core in plan A, and gate B opened 2 ns late, which stretches the A to B stop past
# its limit. A clean run at the same corner must pass, and copies of its log with a short phase, a
# long stop or no delay in the figures must fail the judge. The phases are judged against
# PLAN_SWITCH_SDF_FAULT_MIN_PHASE, below what the rise and fall delays of the clean path leave of the
# 470.6 ps half period of ck_a (about 457 ps at the slow corner), so that only the damage fails them.
PLAN_SWITCH_SDF_FAULT_ARGS := $(PLAN_SWITCH_SDF_ARGS) +min_phase_ps=$(PLAN_SWITCH_SDF_FAULT_MIN_PHASE)
PLAN_SWITCH_SDF_JUDGE := --annotated --min-phase $(PLAN_SWITCH_SDF_FAULT_MIN_PHASE)
PLAN_SWITCH_SDF_FAULTS := gate_a_late_fall gate_b_late_open
PLAN_SWITCH_LOG_FAULTS := log_short_low log_long_stop log_no_delay

plan_switch_sdf_clean = $(call plan_switch_sdf_with,$(PLAN_SWITCH_SDF_DIR)/slow.sdf,max,$(1),$(2),$(3))
plan_switch_sdf_gate_a_late_fall = $(call plan_switch_sdf_with,$(PLAN_SWITCH_FAULTS)/sdf_gate_a_late_fall/slow.sdf,max,$(1),$(2),$(3))
plan_switch_sdf_gate_b_late_open = $(call plan_switch_sdf_with,$(PLAN_SWITCH_FAULTS)/sdf_gate_b_late_open/slow.sdf,max,$(1),$(2),$(3))

plan-switch-sdf-fault: PLAN_SWITCH_RESULTS := $(PLAN_SWITCH_LOGS)/sdf_fault_results.txt
plan-switch-sdf-fault: $(PLAN_SWITCH_BUILD)/cells/stamp $(PLAN_SWITCH_SDF_NETLIST) $(PLAN_SWITCH_SDF_DIR)/slow.sdf
	$(call plan_switch_sdf_ready)
	@rm -f $(PLAN_SWITCH_RESULTS)
	@for fault in $(PLAN_SWITCH_SDF_FAULTS); do mkdir -p $(PLAN_SWITCH_FAULTS)/sdf_$$fault; \
	  python3 $(PLAN_SWITCH_DIR)/sdf_scope.py $(PLAN_SWITCH_SDF_NETLIST) $(PLAN_SWITCH_SDF_DIR)/slow_full.sdf \
	    $(PLAN_SWITCH_FAULTS)/sdf_$$fault/slow.sdf --models $(PLAN_SWITCH_SDF_MODELS) --fault $$fault || exit 1; done
	$(call plan_switch_fault,sdf_clean,$(PLAN_SWITCH_SDF_DIR)/netlist.f,plan_switch_sdf_clean,switch,$(PLAN_SWITCH_SDF_FAULT_ARGS),$(PLAN_SWITCH_SDF_JUDGE))
	$(call plan_switch_fault,sdf_gate_a_late_fall,$(PLAN_SWITCH_SDF_DIR)/netlist.f,plan_switch_sdf_gate_a_late_fall,switch,$(PLAN_SWITCH_SDF_FAULT_ARGS),$(PLAN_SWITCH_SDF_JUDGE))
	$(call plan_switch_fault,sdf_gate_b_late_open,$(PLAN_SWITCH_SDF_DIR)/netlist.f,plan_switch_sdf_gate_b_late_open,switch,$(PLAN_SWITCH_SDF_FAULT_ARGS),$(PLAN_SWITCH_SDF_JUDGE))
	@for fault in $(PLAN_SWITCH_LOG_FAULTS); do \
	  python3 $(PLAN_SWITCH_DIR)/fault.py log $$fault $(PLAN_SWITCH_LOGS)/fault_sdf_clean.log $(PLAN_SWITCH_LOGS)/fault_$$fault.log || exit 1; \
	  python3 $(PLAN_SWITCH_DIR)/summary.py $$fault 0 $(PLAN_SWITCH_LOGS)/fault_$$fault --fault --results $(PLAN_SWITCH_RESULTS) $(PLAN_SWITCH_SDF_JUDGE); \
	done
	@python3 $(PLAN_SWITCH_DIR)/summary.py --tally --results $(PLAN_SWITCH_RESULTS) \
	  --only sdf_clean $(addprefix sdf_,$(PLAN_SWITCH_SDF_FAULTS)) $(PLAN_SWITCH_LOG_FAULTS)
