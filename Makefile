include tools/tools.mk

# SETTINGS
BUILD         := build/qfe
CHANNELS      ?= 8
THREADS       ?= 8
CORE_SIDE     ?= auto
PLACE_DENSITY ?= 0.55
FLOW_HOME     ?= /opt/orfs/flow
PYTHON        ?= $(or $(PYTHON_EXE),python3)
export FLOW_HOME
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
CELL_MODELS   := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
RTL           := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

export QFE_BUILD         := $(BUILD)
export QFE_RTL           := $(RTL)
export QFE_CHANNELS      := $(CHANNELS)
export QFE_THREADS       := $(THREADS)
export QFE_CORE_SIDE     := $(CORE_SIDE)
export QFE_PLACE_DENSITY := $(PLACE_DENSITY)
export QFE_SYNTH_SDC     := constraints/plan_a.sdc

.PHONY: ci-function ci-layout
.PHONY: all synth floorplan pdn global place cts hold route eco final signoff own-checks power-sources picture timing check-floorplan check-floorplan-fault check-place equivalence units ci unit-% FORCE
all: place

# CONTENT STAMPS
# A stage reruns when the content of its inputs or settings changes, not their dates, so a fresh
# checkout over a kept build folder starts from the first stage that really changed.
define stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@{ cat $(2); echo "$(3)"; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

SYNTH_INPUTS := $(RTL) design.json tools/synth.tcl $(wildcard constraints/*.sdc)
FLOOR_INPUTS := flow/setup.tcl flow/floorplan.tcl flow/clock_group.tcl flow/scan_swap.tcl flow/scan_procs.tcl $(wildcard constraints/*.sdc)

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),$(CHANNELS))
$(BUILD)/floorplan.stamp: FORCE
	$(call stamp,$@,$(FLOOR_INPUTS),$(CORE_SIDE))
$(BUILD)/pdn.stamp: FORCE
	$(call stamp,$@,flow/setup.tcl flow/pdn.tcl,)
$(BUILD)/global.stamp: FORCE
	$(call stamp,$@,flow/setup.tcl flow/place_global.tcl flow/scan_stitch.tcl flow/scan_procs.tcl flow/spares.tcl,$(PLACE_DENSITY))
$(BUILD)/detail.stamp: FORCE
	$(call stamp,$@,flow/setup.tcl flow/place_detail.tcl,)
$(BUILD)/cts.stamp: FORCE
	$(call stamp,$@,flow/setup.tcl flow/cts.tcl flow/clock_group_check.tcl,)
$(BUILD)/hold.stamp: FORCE
	$(call stamp,$@,flow/setup.tcl flow/hold_mode.tcl constraints/plan_b.sdc constraints/shift.sdc,10 10)
$(BUILD)/route.stamp: FORCE
	$(call stamp,$@,flow/setup.tcl flow/route.tcl flow/clock_group_check.tcl,)
$(BUILD)/eco.stamp: FORCE
	$(call stamp,$@,flow/setup.tcl flow/eco.tcl flow/extract.tcl,$(SPEF_DIR))
$(BUILD)/final.stamp: FORCE
	$(call stamp,$@,flow/setup.tcl flow/final.tcl scripts/merge_gds.py,)

# STAGES
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(SYNTH) tools/synth.tcl > $(BUILD)/logs/synth.log 2>&1 || { tail -30 $(BUILD)/logs/synth.log; exit 1; }

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/synth.v $(BUILD)/floorplan.stamp
	$(PNR) -exit flow/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 || { tail -30 $(BUILD)/logs/2_floorplan.log; exit 1; }

pdn: $(BUILD)/3_pdn.odb
$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(BUILD)/pdn.stamp
	$(PNR) -exit flow/pdn.tcl > $(BUILD)/logs/3_pdn.log 2>&1 || { tail -30 $(BUILD)/logs/3_pdn.log; exit 1; }

global: $(BUILD)/4_1_global.odb
$(BUILD)/4_1_global.odb: $(BUILD)/3_pdn.odb $(BUILD)/global.stamp
	$(PNR) -exit flow/place_global.tcl > $(BUILD)/logs/4_1_global.log 2>&1 || { tail -30 $(BUILD)/logs/4_1_global.log; exit 1; }

place: $(BUILD)/4_place.odb
$(BUILD)/4_place.odb: $(BUILD)/4_1_global.odb $(BUILD)/detail.stamp
	$(PNR) -exit flow/place_detail.tcl > $(BUILD)/logs/4_place.log 2>&1 || { tail -30 $(BUILD)/logs/4_place.log; exit 1; }

cts: $(BUILD)/5_cts.odb
$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb $(BUILD)/cts.stamp
	$(PNR) -exit flow/cts.tcl > $(BUILD)/logs/5_cts.log 2>&1 || { tail -30 $(BUILD)/logs/5_cts.log; exit 1; }

# Hold is repaired in plan_b and then in shift on the tree that plan_a built.
hold: $(BUILD)/5_2_hold_shift.odb
$(BUILD)/5_1_hold_plan_b.odb: $(BUILD)/5_cts.odb $(BUILD)/hold.stamp
	QFE_MODE=plan_b QFE_HOLD_MARGIN=10 QFE_FROM=5_cts QFE_TO=5_1_hold_plan_b $(PNR) -exit flow/hold_mode.tcl > $(BUILD)/logs/5_1_hold_plan_b.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/5_1_hold_plan_b.log; exit 1; }
$(BUILD)/5_2_hold_shift.odb: $(BUILD)/5_1_hold_plan_b.odb
	QFE_MODE=shift QFE_HOLD_MARGIN=10 QFE_FROM=5_1_hold_plan_b QFE_TO=5_2_hold_shift $(PNR) -exit flow/hold_mode.tcl > $(BUILD)/logs/5_2_hold_shift.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/5_2_hold_shift.log; exit 1; }

route: $(BUILD)/6_route.odb
$(BUILD)/6_route.odb: $(BUILD)/5_2_hold_shift.odb $(BUILD)/route.stamp
	$(PNR) -exit flow/route.tcl > $(BUILD)/logs/6_route.log 2>&1 || { tail -30 $(BUILD)/logs/6_route.log; exit 1; }

# The ECO stage repairs what the routed parasitics show, or those of a sign-off run (SPEF_DIR).
SPEF_DIR ?=
$(BUILD)/6_route.spef: $(BUILD)/6_route.odb
	QFE_FROM=6_route $(PNR) -exit flow/extract.tcl > $(BUILD)/logs/6_extract.log 2>&1 || { tail -30 $(BUILD)/logs/6_extract.log; exit 1; }

# Each mode's misses are repaired in turn on fresh parasitics: plan_a, then shift.
eco: $(BUILD)/6_eco_shift.odb
$(BUILD)/6_eco.odb: $(BUILD)/6_route.spef $(BUILD)/eco.stamp
	QFE_MODE=plan_a QFE_FROM=6_route QFE_TO=6_eco QFE_SPEF_DIR=$(SPEF_DIR) $(PNR) -exit flow/eco.tcl > $(BUILD)/logs/6_eco.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/6_eco.log; exit 1; }
	grep '^eco' $(BUILD)/logs/6_eco.log
$(BUILD)/6_eco.spef: $(BUILD)/6_eco.odb
	QFE_FROM=6_eco $(PNR) -exit flow/extract.tcl > $(BUILD)/logs/6_eco_extract.log 2>&1 || { tail -30 $(BUILD)/logs/6_eco_extract.log; exit 1; }
$(BUILD)/6_eco_shift.odb: $(BUILD)/6_eco.spef
	QFE_MODE=shift QFE_FROM=6_eco QFE_TO=6_eco_shift $(PNR) -exit flow/eco.tcl > $(BUILD)/logs/6_eco_shift.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/6_eco_shift.log; exit 1; }
	grep '^eco' $(BUILD)/logs/6_eco_shift.log

final: $(BUILD)/6_final.gds
$(BUILD)/6_final.def: $(BUILD)/6_eco_shift.odb $(BUILD)/final.stamp
	QFE_FROM=6_eco_shift $(PNR) -exit flow/final.tcl > $(BUILD)/logs/6_final.log 2>&1 || { tail -30 $(BUILD)/logs/6_final.log; exit 1; }
$(BUILD)/6_final.odb $(BUILD)/6_final.v: $(BUILD)/6_final.def
$(BUILD)/6_final.gds: $(BUILD)/6_final.def
	$(PYTHON) scripts/merge_gds.py $< $@ > $(BUILD)/logs/6_merge.log 2>&1 || { tail -30 $(BUILD)/logs/6_merge.log; exit 1; }
	tail -1 $(BUILD)/logs/6_merge.log

timing: $(BUILD)/4_place.odb
	for mode in plan_a plan_b; do \
	  QFE_STAGE=4_place QFE_MODE=$$mode $(PNR) -exit flow/timing_report.tcl > $(BUILD)/logs/timing_$$mode.log 2>&1; \
	  grep '^timing' $(BUILD)/logs/timing_$$mode.log; \
	done

# POWER FEED POINTS
# The drop check is fed where the chip's M8 straps cross the M7 stripes; the points follow the layout.
power-sources: $(BUILD)/6_final.def
	QFE_CHECK_DB=$(BUILD)/6_final.odb QFE_SOURCES=signoff/qfe_power.toml $(PNR) -exit scripts/power_sources.tcl \
	  > $(BUILD)/logs/power_sources.log 2>&1 || { tail -30 $(BUILD)/logs/power_sources.log; exit 1; }
	grep '^power sources' $(BUILD)/logs/power_sources.log

# HAND-OFF VIEWS
# Views of this build folder start by building its layout; views of another folder take it as it lies.
include scripts/views.mk
$(VIEWS_LAYOUT): $(if $(filter $(BUILD),$(VIEWS_FROM)),final)

# LAYOUT PICTURE
picture: $(BUILD)/6_final.def
	@mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen QFE_PICTURE_DEF=$< QFE_PICTURE_DIR=$(BUILD)/picture QFE_PICTURE_WIDTH=800 \
	  openroad -threads 2 -exit scripts/layout_picture.tcl > $(BUILD)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/logs/picture.log; exit 1; }
	magick -limit thread 2 $(BUILD)/picture/placement.png -fill black -colorize 40% \
	  \( $(BUILD)/picture/clock_leaves.png -fx "b-r" -level 0,62% +level-colors black,"#1fa8c0" \) -compose screen -composite \
	  \( $(BUILD)/picture/clock_trunk.png -fx "r-b" -level 0,62% -morphology Dilate Disk:2 +level-colors black,"#ffd21f" \) \
	  -compose screen -composite -resize 800x800 -colors 128 PNG8:doc/layout.png

# CHECKS
FLOORPLAN_DB ?= $(BUILD)/4_1_global.odb
check-floorplan: $(FLOORPLAN_DB)
	QFE_CHECK_DB=$(FLOORPLAN_DB) $(PNR) -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|floorplan check)' $(BUILD)/logs/check_floorplan.log; exit $$status

# The check must fail on a damaged copy: a bank turned the wrong way, a cell in a bank channel and one
# in the clock group's keep-out.
check-floorplan-fault: $(BUILD)/4_1_global.odb
	QFE_CHECK_DB=$(BUILD)/4_1_global.odb QFE_DAMAGED_DB=$(BUILD)/damaged.odb $(PNR) -exit scripts/damage_floorplan.tcl \
	  > $(BUILD)/logs/damage_floorplan.log 2>&1
	if QFE_CHECK_DB=$(BUILD)/damaged.odb $(PNR) -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_damaged.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a damaged database"; exit 1; fi
	grep -q "^FAIL: .*orientation R0" $(BUILD)/logs/check_damaged.log
	grep -q "^FAIL: bank channel" $(BUILD)/logs/check_damaged.log
	grep -q "^FAIL: clock group keep-out" $(BUILD)/logs/check_damaged.log
	echo "pass: the floorplan check fails on a damaged database"

# The timer only warns of unconstrained endpoints and of names that match nothing, so the log is read.
check-place: $(BUILD)/4_1_global.odb
	for mode in plan_a plan_b shift; do \
	  QFE_CHECK_DB=$(BUILD)/4_1_global.odb QFE_MODE=$$mode $(PNR) -exit scripts/check_place.tcl \
	    > $(BUILD)/logs/check_place_$$mode.log 2>&1 || { grep FAIL $(BUILD)/logs/check_place_$$mode.log; exit 1; }; \
	  if grep -E 'Warning: There (is|are) [0-9]+|not found' $(BUILD)/logs/check_place_$$mode.log | grep -v unconstrained; then \
	    echo "FAIL: $$mode constraints"; exit 1; fi; \
	  echo "pass: $$mode placed design and constraints"; \
	done

# CONTINUOUS INTEGRATION
UNITS := $(notdir $(wildcard tests/unit/qfe_*))

# Every unit testbench runs; the closing line counts them.
units:
	@mkdir -p $(BUILD)/logs
	@passed=0; failed=0; \
	for unit in $(UNITS); do \
	  if $(MAKE) --no-print-directory unit-$$unit > $(BUILD)/logs/unit_$$unit.log 2>&1 \
	    && [ "$$(tail -n 1 $(BUILD)/logs/unit_$$unit.log)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "pass: $$unit"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL: $$unit"; tail -3 $(BUILD)/logs/unit_$$unit.log; \
	  fi; \
	done; \
	echo "units: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# CI
# The function checks and the layout checks run side by side, each sign-off run in its own folder.
# The mutant runs take eight jobs beside the layout group, so the machine's 15 cores are at times
# oversubscribed. The mutant runs' limits count processor time, not wall-clock time.
CI_SIGNOFF_JOBS ?= 8
ci:
	$(MAKE) --no-print-directory --output-sync=target -j 2 ci-function ci-layout

ci-function:
	scripts/own_check.sh model python3 tests/model/test_j83.py
	scripts/own_check.sh symbol_model python3 tests/unit/qfe_fec_front/test_j83_symbols.py
	scripts/own_check.sh units $(MAKE) units
	signoff run signoff/qfe.toml -D build=$(BUILD) --only lock,design,bench,mutants -j $(CI_SIGNOFF_JOBS) \
	  --out build/signoff_ci_function

ci-layout:
	$(MAKE) global
	scripts/own_check.sh floorplan $(MAKE) check-floorplan
	scripts/own_check.sh floorplan_fault $(MAKE) check-floorplan-fault
	scripts/own_check.sh placement $(MAKE) check-place
	scripts/own_check.sh equivalence_layout $(MAKE) equivalence-layout
	scripts/own_check.sh equivalence_synthesis $(MAKE) equivalence-synthesis EQ_BUDGET=600
	signoff run signoff/qfe.toml -D build=$(BUILD) --early $(BUILD)/4_1_global.def --out build/signoff_ci_early

# SIGN-OFF
# The whole sign-off of the routed layout, then the project's own checks of it. Both write their
# verdicts; the own checks run even where the sign-off has open items.
SIGNOFF_JOBS ?= 4
signoff: final power-sources
	signoff run signoff/qfe.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; $(MAKE) --no-print-directory own-checks || status=1; exit $$status

own-checks: final
	scripts/own_check.sh floorplan $(MAKE) check-floorplan FLOORPLAN_DB=$(BUILD)/6_final.odb
	scripts/own_check.sh floorplan_fault $(MAKE) check-floorplan-fault
	scripts/own_check.sh clocks $(MAKE) clock-report
	scripts/own_check.sh clocks_fault $(MAKE) clock-report-fault
	scripts/own_check.sh cells $(MAKE) check-cells
	scripts/own_check.sh cells_fault $(MAKE) check-cells-fault
	scripts/own_check.sh spares $(MAKE) check-spares
	scripts/own_check.sh spares_fault $(MAKE) check-spares-fault
	scripts/own_check.sh plan_switch_rtl $(MAKE) plan-switch-rtl
	scripts/own_check.sh plan_switch_netlist $(MAKE) plan-switch-netlist NETLIST=$(BUILD)/6_final.v
	scripts/own_check.sh plan_switch_fault $(MAKE) plan-switch-fault
	scripts/own_check.sh plan_switch_sdf $(MAKE) plan-switch-sdf
	scripts/own_check.sh plan_switch_sdf_fault $(MAKE) plan-switch-sdf-fault
	scripts/own_check.sh scan_shift $(MAKE) scan-shift
	scripts/own_check.sh scan_shift_fault $(MAKE) scan-shift-fault
	scripts/own_check.sh reset_x $(MAKE) reset-x
	scripts/own_check.sh reset_x_fault $(MAKE) reset-x-fault
	scripts/own_check.sh views $(MAKE) views-check
	scripts/own_check.sh views_fault $(MAKE) views-fault
	scripts/own_check.sh channels_6 $(MAKE) channels-6
	scripts/own_check.sh channels_10 $(MAKE) channels-10
	scripts/own_check.sh channels_fault $(MAKE) channels-fault

# UNIT TESTBENCHES
unit-%:
	$(call sim_run,tests/unit/$*/files.f,$*_tb,$(PLUSARGS))
include tools/equivalence.mk

# OWN CHECKS OF THE LAYOUT
include scripts/rules.mk
include scripts/spares.mk
include tests/plan_switch/rules.mk
include tests/scan/rules.mk
include tests/reset_x/rules.mk
include tests/channels/rules.mk
include tests/seeds/rules.mk
