# CLOCK TREE AND CELL CHECKS
CLOCK_DB    ?= $(BUILD)/6_final.odb
CLOCK_SPEF  ?= $(BUILD)/6_route.spef
CELLS_DB    ?= $(BUILD)/6_final.odb
CHECK_BUILD ?= $(BUILD)/checks

.PHONY: clock-report clock-report-fault check-cells check-cells-fault

# Both plans at the slow and the fast corner, then the SRAM clock slew at the typical corner.
clock-report: $(CLOCK_DB)
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	for run in plan_a:slow plan_b:slow plan_a:fast plan_b:fast plan_a:typical; do \
	  mode=$${run%:*}; corner=$${run#*:}; log=$(CHECK_BUILD)/clock_report_$${mode}_$$corner.log; \
	  echo "$$mode at the $$corner corner on $(CLOCK_DB)"; \
	  QFE_CORNERS=$$corner QFE_MODE=$$mode QFE_CHECK_DB=$(CLOCK_DB) QFE_SPEF=$(CLOCK_SPEF) \
	    $(PNR) -exit scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(parasitics|pass|FAIL|clock report)' $$log; \
	  grep -q "^clock report $$mode: " $$log || { echo "FAIL: no closing line in $$log"; tail -5 $$log; status=1; }; \
	done; \
	exit $$status

# A ck_core flop behind 24 buffers and an SRAM clock pin fed from the far corner must both be caught.
clock-report-fault: $(CLOCK_DB)
	@mkdir -p $(CHECK_BUILD)
	QFE_CHECK_DB=$(CLOCK_DB) QFE_DAMAGED_DB=$(CHECK_BUILD)/clock_damaged.odb $(PNR) -exit scripts/clock_fault.tcl \
	  > $(CHECK_BUILD)/clock_fault.log 2>&1
	if QFE_CORNERS=slow QFE_MODE=plan_a QFE_CHECK_DB=$(CHECK_BUILD)/clock_damaged.odb $(PNR) -exit scripts/clock_report.tcl \
	  > $(CHECK_BUILD)/clock_damaged_slow.log 2>&1; then \
	  echo "FAIL: the clock report passed a damaged tree at the slow corner"; exit 1; fi
	grep -q "^FAIL: plan_a: ck_core insertion" $(CHECK_BUILD)/clock_damaged_slow.log
	grep -q "^FAIL: plan_a: ck_core register skew" $(CHECK_BUILD)/clock_damaged_slow.log
	if QFE_CORNERS=typical QFE_MODE=plan_a QFE_CHECK_DB=$(CHECK_BUILD)/clock_damaged.odb $(PNR) -exit scripts/clock_report.tcl \
	  > $(CHECK_BUILD)/clock_damaged_typical.log 2>&1; then \
	  echo "FAIL: the clock report passed a damaged tree at the typical corner"; exit 1; fi
	grep -q "^FAIL: plan_a: clock slew .* at u_rs_decoder.u_buffer.u_macro/clk" $(CHECK_BUILD)/clock_damaged_typical.log
	@echo "pass: the clock report fails on a damaged tree"

check-cells: $(CELLS_DB)
	@mkdir -p $(CHECK_BUILD)
	@QFE_CHECK_DB=$(CELLS_DB) $(PNR) -exit scripts/check_cells.tcl > $(CHECK_BUILD)/check_cells.log 2>&1; \
	  status=$$?; grep -E '^(cells|pass|FAIL|cell check)' $(CHECK_BUILD)/check_cells.log; \
	  grep -q '^cell check: ' $(CHECK_BUILD)/check_cells.log || { echo "FAIL: no closing line"; status=1; }; \
	  exit $$status

# Half of the RVT and LVT cells swapped to SLVT must fail the share.
check-cells-fault: $(CELLS_DB)
	@mkdir -p $(CHECK_BUILD)
	QFE_CHECK_DB=$(CELLS_DB) QFE_DAMAGED_DB=$(CHECK_BUILD)/cells_damaged.odb $(PNR) -exit scripts/cells_fault.tcl \
	  > $(CHECK_BUILD)/cells_fault.log 2>&1
	if QFE_CHECK_DB=$(CHECK_BUILD)/cells_damaged.odb $(PNR) -exit scripts/check_cells.tcl > $(CHECK_BUILD)/cells_damaged.log 2>&1; then \
	  echo "FAIL: the cell check passed a damaged database"; exit 1; fi
	grep -q "^FAIL: SLVT share" $(CHECK_BUILD)/cells_damaged.log
	@echo "pass: the cell check fails on a damaged database"

# INTEGRATION FIGURES
# Clock arrivals, smp_clk lag and port-side slack for doc/integration.rst, on the sign-off's
# extraction of each corner. plan_a runs first, because it lists the bus registers that shift reads.
FIGURES_SPEF_DIR ?= $(BUILD)/signoff/qfe/parasitics

.PHONY: integration-figures
integration-figures: $(CLOCK_DB)
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	for modes in plan_a "plan_b shift"; do \
	  for mode in $$modes; do \
	    for run in slow:SS typical:TT fast:FF; do \
	      corner=$${run%:*}; tag=$${run#*:}; \
	      QFE_CORNERS=$$corner QFE_MODE=$$mode QFE_CHECK_DB=$(CLOCK_DB) QFE_SPEF=$(FIGURES_SPEF_DIR)/$$tag.spef \
	        QFE_BUS_LIST=$(CHECK_BUILD)/bus_registers_$$corner.txt \
	        $(PNR) -exit scripts/integration_figures.tcl > $(CHECK_BUILD)/figures_$${mode}_$$corner.log 2>&1 & \
	    done; \
	  done; \
	  wait; \
	done; \
	for mode in plan_a plan_b shift; do for corner in slow typical fast; do \
	  log=$(CHECK_BUILD)/figures_$${mode}_$$corner.log; \
	  grep '^figure ' $$log || { echo "FAIL: no figures in $$log"; status=1; }; \
	  if grep -q '^Error' $$log; then grep '^Error' $$log; status=1; fi; \
	done; done; \
	exit $$status
