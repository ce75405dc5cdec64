# HAND-OFF VIEWS
VIEWS_FROM    ?= $(BUILD)
VIEWS_DIR     ?= $(BUILD)/views
VIEWS_MODE    ?= plan_a
VIEWS_THREADS ?= 4
VIEWS_MODES   := plan_a plan_b shift
VIEWS_TAGS    := ss tt ff

views_corner = $(if $(filter ss,$(1)),slow,$(if $(filter tt,$(1)),typical,fast))
views_env    = QFE_THREADS=$(VIEWS_THREADS) QFE_VIEWS_DIR=$(VIEWS_DIR) QFE_VIEWS_DB=$(VIEWS_FROM)/6_final.odb \
               QFE_VIEWS_SPEF=$(VIEWS_DIR)/qfe.spef

VIEWS_SUBMAKE := $(MAKE) --no-print-directory -f Makefile $(if $(shell grep -l '^include scripts/views.mk' Makefile),,-f scripts/views.mk)

VIEWS_FILES := $(VIEWS_DIR)/qfe.gds $(VIEWS_DIR)/qfe.lef $(VIEWS_DIR)/qfe.v $(VIEWS_DIR)/qfe_physical.v \
  $(foreach tag,$(VIEWS_TAGS),$(VIEWS_DIR)/qfe_$(tag).lib $(VIEWS_DIR)/qfe_$(tag).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/qfe_$(mode).sdc)

.PHONY: views views-check views-check-lef views-check-lib views-check-sdc views-fault

# The layout is taken as it lies: no rule here starts a flow stage, whatever the stamps say.
VIEWS_LAYOUT := $(VIEWS_DIR)/layout.stamp
$(VIEWS_LAYOUT): FORCE
	@mkdir -p $(VIEWS_DIR)/logs
	@for file in 6_final.odb 6_final.gds 6_final.v; do \
	  [ -f $(VIEWS_FROM)/$$file ] || { echo "FAIL: no $(VIEWS_FROM)/$$file"; exit 1; }; done
	@ls -l --time-style=+%s $(VIEWS_FROM)/6_final.odb $(VIEWS_FROM)/6_final.gds $(VIEWS_FROM)/6_final.v | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

VIEWS_BODIES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,slow typical fast,$(VIEWS_DIR)/sdc/$(mode)_$(corner).body))
.SECONDARY: $(VIEWS_BODIES)

views: $(VIEWS_FILES)
	@echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS_DIR) from $(VIEWS_FROM)"

# LAYOUT AND NETLISTS
$(VIEWS_DIR)/qfe.gds: $(VIEWS_LAYOUT)
	ln -sf $(abspath $(VIEWS_FROM))/6_final.gds $@

$(VIEWS_DIR)/qfe.v: $(VIEWS_LAYOUT)
	ln -sf $(abspath $(VIEWS_FROM))/6_final.v $@

$(VIEWS_DIR)/qfe.lef $(VIEWS_DIR)/qfe_physical.v &: $(VIEWS_LAYOUT) flow/views_abstract.tcl
	$(views_env) $(PNR) -exit flow/views_abstract.tcl > $(VIEWS_DIR)/logs/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1; }

# PARASITICS
# ASAP7 has one extraction rule set, so the three corners share one extraction.
$(VIEWS_DIR)/qfe.spef: $(VIEWS_LAYOUT) flow/views_extract.tcl
	$(views_env) $(PNR) -exit flow/views_extract.tcl > $(VIEWS_DIR)/logs/extract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/extract.log; exit 1; }

$(VIEWS_DIR)/qfe_%.spef: $(VIEWS_DIR)/qfe.spef
	ln -sf qfe.spef $@

# LIBERTY
# One session a corner, each with that corner's libraries alone.
$(VIEWS_DIR)/qfe_%.lib: $(VIEWS_DIR)/qfe.spef flow/views_timing.tcl scripts/views/sdc_reader.tcl $(wildcard constraints/*.sdc)
	$(views_env) QFE_CORNERS=$(call views_corner,$*) QFE_MODE=$(VIEWS_MODE) $(PNR) -exit flow/views_timing.tcl \
	  > $(VIEWS_DIR)/logs/timing_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/timing_$*.log; exit 1; }
	grep '^timing view' $(VIEWS_DIR)/logs/timing_$*.log

# INTEGRATOR SDC
$(VIEWS_DIR)/sdc/%.body: $(VIEWS_DIR)/qfe.spef flow/views_sdc.tcl scripts/views/sdc_reader.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(VIEWS_DIR)/sdc
	mode=$$(echo $* | sed 's/_[a-z]*$$//'); corner=$$(echo $* | sed 's/.*_//'); \
	$(views_env) QFE_CORNERS=$$corner QFE_MODE=$$mode $(PNR) -exit flow/views_sdc.tcl \
	  > $(VIEWS_DIR)/logs/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/sdc_$*.log; exit 1; }
	grep '^sdc ' $(VIEWS_DIR)/logs/sdc_$*.log

$(VIEWS_DIR)/qfe_%.sdc: $(foreach corner,slow typical fast,$(VIEWS_DIR)/sdc/%_$(corner).body) scripts/views/assemble_sdc.py
	$(PYTHON) scripts/views/assemble_sdc.py $(VIEWS_DIR)/sdc $* $@

# CHECKS
# Pin rectangles and outline against the GDS within a nanometre.
views-check-lef: $(VIEWS_DIR)/qfe.lef $(VIEWS_DIR)/qfe.gds
	$(PYTHON) scripts/views/check_lef.py $(VIEWS_DIR)/qfe.lef $(VIEWS_DIR)/qfe.gds 0.001

# Each view against flat timing at its corner: setup, hold and clock to output within 2 ps, outputs at the
# SDC's 10 fF.
VIEWS_LIB_DIR ?= $(VIEWS_DIR)
VIEWS_LOGS    ?= $(VIEWS_DIR)/logs
views-check-lib: $(foreach tag,$(VIEWS_TAGS),$(VIEWS_LIB_DIR)/qfe_$(tag).lib)
	@mkdir -p $(VIEWS_LOGS)
	@status=0; for tag in $(VIEWS_TAGS); do \
	  corner=$$(case $$tag in ss) echo slow;; tt) echo typical;; ff) echo fast;; esac); \
	  for kind in derated nominal; do \
	    nominal=$$([ $$kind = nominal ] && echo 1 || echo 0); \
	    $(views_env) QFE_CORNERS=$$corner QFE_MODE=$(VIEWS_MODE) QFE_VIEWS_NOMINAL=$$nominal \
	      QFE_VIEWS_REPORT=$(VIEWS_LOGS)/flat_$${tag}_$$kind.json $(PNR) -exit flow/views_flat_ports.tcl \
	      > $(VIEWS_LOGS)/flat_$${tag}_$$kind.log 2>&1 || { tail -20 $(VIEWS_LOGS)/flat_$${tag}_$$kind.log; exit 1; }; \
	  done; \
	  $(PYTHON) scripts/views/check_lib.py $(VIEWS_LIB_DIR)/qfe_$$tag.lib $(VIEWS_LOGS)/flat_$${tag}_derated.json \
	    $(VIEWS_LOGS)/flat_$${tag}_nominal.json $$corner 2 10 > $(VIEWS_LOGS)/check_lib_$$tag.log || status=1; \
	  grep -v '^note' $(VIEWS_LOGS)/check_lib_$$tag.log | grep -v '^FAIL' ; grep '^FAIL' $(VIEWS_LOGS)/check_lib_$$tag.log | head -5; \
	done; exit $$status

# Worst setup and hold slack by clock and by data port, project SDC against integrator SDC, at the slow
# and fast corners.
VIEWS_SDC_DIR ?= $(VIEWS_DIR)
views-check-sdc: $(foreach mode,$(VIEWS_MODES),$(VIEWS_SDC_DIR)/qfe_$(mode).sdc)
	@mkdir -p $(VIEWS_LOGS)
	@for mode in $(VIEWS_MODES); do for corner in slow fast; do \
	  for side in project integrator; do \
	    sdc=$$([ $$side = project ] && echo constraints/$$mode.sdc || echo $(VIEWS_SDC_DIR)/qfe_$$mode.sdc); \
	    $(views_env) QFE_CORNERS=$$corner QFE_MODE=$$mode QFE_VIEWS_SDC=$$sdc $(PNR) -exit flow/views_slack.tcl \
	      > $(VIEWS_LOGS)/slack_$${mode}_$${corner}_$$side.log 2>&1 \
	      || { tail -20 $(VIEWS_LOGS)/slack_$${mode}_$${corner}_$$side.log; exit 1; }; \
	  done; done; done
	cat $(foreach mode,$(VIEWS_MODES),$(foreach corner,slow fast,$(VIEWS_LOGS)/slack_$(mode)_$(corner)_project.log)) \
	  > $(VIEWS_LOGS)/slack_project.log
	cat $(foreach mode,$(VIEWS_MODES),$(foreach corner,slow fast,$(VIEWS_LOGS)/slack_$(mode)_$(corner)_integrator.log)) \
	  > $(VIEWS_LOGS)/slack_integrator.log
	$(PYTHON) scripts/views/compare_slack.py $(VIEWS_LOGS)/slack_project.log $(VIEWS_LOGS)/slack_integrator.log 0.01

views-check: views-check-lef views-check-lib views-check-sdc

# FAULTS
# Each check must fail on a damaged copy: a LEF pin moved by 0.1 um; the slow view in place of the fast
# one, and the slow view with its hold arcs 3 ps later; a plan_a integrator SDC that lost the setup cut
# to scan_out, and a shift one with a scan_out -max figure 0.05 ps off.
VIEWS_FAULT_DIR := $(VIEWS_DIR)/fault
views-fault: views
	@mkdir -p $(VIEWS_FAULT_DIR)/logs
	$(PYTHON) scripts/views/damage.py lef $(VIEWS_DIR)/qfe.lef $(VIEWS_FAULT_DIR)/qfe.lef
	if $(PYTHON) scripts/views/check_lef.py $(VIEWS_FAULT_DIR)/qfe.lef $(VIEWS_DIR)/qfe.gds 0.001 \
	  > $(VIEWS_FAULT_DIR)/logs/check_lef.log; then echo "FAIL: the LEF check passed a damaged LEF"; exit 1; fi
	grep '^FAIL' $(VIEWS_FAULT_DIR)/logs/check_lef.log

	cp $(VIEWS_DIR)/qfe_ss.lib $(VIEWS_FAULT_DIR)/qfe_ff.lib
	$(PYTHON) scripts/views/damage.py hold $(VIEWS_DIR)/qfe_ss.lib $(VIEWS_FAULT_DIR)/qfe_ss.lib
	if $(VIEWS_SUBMAKE) views-check-lib VIEWS_LIB_DIR=$(VIEWS_FAULT_DIR) VIEWS_LOGS=$(VIEWS_FAULT_DIR)/logs \
	  VIEWS_TAGS="ss ff" > $(VIEWS_FAULT_DIR)/logs/check_lib.log 2>&1; then \
	  echo "FAIL: the Liberty check passed the damaged views"; exit 1; fi
	for corner in slow fast; do \
	  grep "^liberty check $$corner: .* [1-9][0-9]* failures" $(VIEWS_FAULT_DIR)/logs/check_lib.log \
	    || { echo "FAIL: the Liberty check passed the damaged $$corner view"; exit 1; }; done
	grep '^FAIL' $(VIEWS_FAULT_DIR)/logs/check_lib.log | head -4

	for mode in plan_a shift; do cp $(VIEWS_DIR)/qfe_$$mode.sdc $(VIEWS_FAULT_DIR)/qfe_$$mode.sdc; done
	$(PYTHON) scripts/views/damage.py sdc $(VIEWS_DIR)/qfe_plan_a.sdc $(VIEWS_FAULT_DIR)/qfe_plan_a.sdc
	$(PYTHON) scripts/views/damage.py figure $(VIEWS_DIR)/qfe_shift.sdc $(VIEWS_FAULT_DIR)/qfe_shift.sdc
	if $(VIEWS_SUBMAKE) views-check-sdc VIEWS_SDC_DIR=$(VIEWS_FAULT_DIR) VIEWS_LOGS=$(VIEWS_FAULT_DIR)/logs \
	  VIEWS_MODES="plan_a shift" > $(VIEWS_FAULT_DIR)/logs/check_sdc.log 2>&1; then \
	  echo "FAIL: the SDC check passed the damaged integrator SDCs"; exit 1; fi
	for mode in plan_a shift; do \
	  grep -m 2 "^FAIL: $$mode " $(VIEWS_FAULT_DIR)/logs/check_sdc.log \
	    || { echo "FAIL: the SDC check passed the damaged $$mode SDC"; exit 1; }; done
	grep '^sdc check' $(VIEWS_FAULT_DIR)/logs/check_sdc.log
	@echo "pass: each view check fails on a damaged copy"
