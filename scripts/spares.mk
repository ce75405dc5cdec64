# SPARE CELLS
SPARES_DB    ?= $(BUILD)/6_final.odb
SPARES_BUILD ?= $(BUILD)/checks

.PHONY: check-spares check-spares-fault

check-spares: $(SPARES_DB)
	@mkdir -p $(SPARES_BUILD)
	@QFE_CHECK_DB=$(SPARES_DB) $(PNR) -exit scripts/check_spares.tcl > $(SPARES_BUILD)/check_spares.log 2>&1; \
	  status=$$?; grep -E '^(spares|FAIL|spare check)' $(SPARES_BUILD)/check_spares.log; \
	  grep -q '^spare check: ' $(SPARES_BUILD)/check_spares.log || { echo "FAIL: no closing line"; status=1; }; \
	  exit $$status

# Each damage of the copy must show as its own failure.
check-spares-fault: $(SPARES_DB)
	@mkdir -p $(SPARES_BUILD)
	QFE_CHECK_DB=$(SPARES_DB) QFE_DAMAGED_DB=$(SPARES_BUILD)/spares_damaged.odb $(PNR) -exit scripts/spares_fault.tcl \
	  > $(SPARES_BUILD)/spares_fault.log 2>&1 || { tail -5 $(SPARES_BUILD)/spares_fault.log; exit 1; }
	@grep '^damage' $(SPARES_BUILD)/spares_fault.log
	@if QFE_CHECK_DB=$(SPARES_BUILD)/spares_damaged.odb $(PNR) -exit scripts/check_spares.tcl \
	  > $(SPARES_BUILD)/spares_damaged.log 2>&1; then \
	  echo "FAIL: the spare check passed a damaged database"; exit 1; fi
	@grep '^FAIL' $(SPARES_BUILD)/spares_damaged.log
	@grep -q '^FAIL: every input of a free spare' $(SPARES_BUILD)/spares_damaged.log
	@grep -q '^FAIL: spare gates and ties dont_touch, spare flops not (2 wrong' $(SPARES_BUILD)/spares_damaged.log
	@grep -q '^FAIL: free spare flops clocked by ck_core (1 not' $(SPARES_BUILD)/spares_damaged.log
	@grep -q '^FAIL: a spare group within 25 um' $(SPARES_BUILD)/spares_damaged.log
	@echo "pass: the spare check fails on a damaged database"
