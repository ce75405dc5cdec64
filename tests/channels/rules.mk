# WORKLOAD AT OTHER CHANNEL COUNTS
CHANNEL_BUILD   ?= $(BUILD)/channels
CHANNEL_COUNTS  := 6 10
FLOW_HOME       ?= /opt/orfs/flow
CHANNEL_CELLS   := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,\
                     SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                     SIMPLE_RVT_TT_201020.v)
CHANNEL_SOURCES := $(shell python3 -c "import json; d = json.load(open('design.json')); \
                     print(' '.join(d['files'] + d['bench']['files']))")
CHANNEL_MODEL   := $(addprefix model/,make_channel_cases.py make_cases.py j83.py j83_symbols.py segment.py framer.py)

# runs as test:packets, the matches every carrying channel must reach, at most what the bench waits for
CHANNEL_RUNS    := workload:4 plan_b:6
CHANNEL_PLUSARGS ?=

.PHONY: $(addprefix channels-,$(CHANNEL_COUNTS)) channels-fault

# CASES
$(CHANNEL_BUILD)/cases/channels_%.stamp: $(CHANNEL_MODEL)
	@mkdir -p $(CHANNEL_BUILD)/cases
	python3 model/make_channel_cases.py --channels $* --out $(CHANNEL_BUILD)/cases/channels_$* \
	  > $(CHANNEL_BUILD)/cases/channels_$*.log || { cat $(CHANNEL_BUILD)/cases/channels_$*.log; exit 1; }
	@touch $@

# BENCH TOP AND FILE LIST
# The top wraps the bench so that the bench and the design take the channel count without
# simulator options. The design gets it by defparam, because the bench instantiates it at its own
# default. Verilator refuses a defparam two levels down, so a run there needs a copy of qfe.sv with
# its default changed.
$(CHANNEL_BUILD)/channels_%/files.f: design.json tests/channels/rules.mk
	@mkdir -p $(@D)
	@printf 'module qfe_tb_channels;\n  qfe_tb #(.CHANNELS(%s)) bench ();\n  defparam bench.dut.CHANNELS = %s;\nendmodule\n' \
	  $* $* > $(@D)/qfe_tb_channels.sv
	@printf '%s\n' $(CHANNEL_CELLS) tb/macros/*.sv $(CHANNEL_SOURCES) $(@D)/qfe_tb_channels.sv > $@

# RUNS
# Both plans run even when the first fails, and each log is judged by check_run.py.
$(addprefix channels-,$(CHANNEL_COUNTS)): channels-%: $(CHANNEL_BUILD)/cases/channels_%.stamp \
    $(CHANNEL_BUILD)/channels_%/files.f
	@status=0; \
	for run in $(CHANNEL_RUNS); do \
	  test=$${run%:*}; packets=$${run#*:}; log=$(CHANNEL_BUILD)/channels_$*/$$test.log; \
	  cases=$(CHANNEL_BUILD)/cases/channels_$*; \
	  echo "$$test at CHANNELS = $*"; \
	  start=$$(date +%s); \
	  $(call sim_run,$(CHANNEL_BUILD)/channels_$*/files.f,qfe_tb_channels,+test=$$test +cases=$$cases $(CHANNEL_PLUSARGS)) \
	    > $$log 2>&1 || echo "simulator exit $$?" >> $$log; \
	  wall=$$(( $$(date +%s) - start )); \
	  python3 tests/channels/check_run.py $$log --channels $* --test $$test --packets $$packets \
	    --case $$cases/$$test --wall $$wall || status=1; \
	done; \
	exit $$status

# FAULTS
# The checks must fail on a case with one packet byte changed, on a case in which channel 3 is left
# out and so delivers no packet, and on damaged copies of a passing log: no closing line, an
# equalizer load above the slot, and a channel missing. The changed byte sits in the second packet
# that channel 2 matched in the passing run, so the bench is sure to compare it. The bench itself
# passes the idle channel, because the case no longer expects it, so only the check can catch that.
channels-fault: $(CHANNEL_BUILD)/cases/channels_6.stamp $(CHANNEL_BUILD)/channels_6/files.f
	@test -f $(CHANNEL_BUILD)/channels_6/workload.log || { echo "FAIL: run channels-6 first"; exit 1; }
	@grep -qx "BENCH PASS" $(CHANNEL_BUILD)/channels_6/workload.log || \
	  { echo "FAIL: channels-6 workload did not pass, so it cannot stand as the good log"; exit 1; }
	@rm -rf $(CHANNEL_BUILD)/fault && mkdir -p $(CHANNEL_BUILD)/fault/cases
	@cp -r $(CHANNEL_BUILD)/cases/channels_6/workload $(CHANNEL_BUILD)/fault/cases/
	@acquired=$$(awk '/^channel 2: state/ { print $$NF - $$10 }' $(CHANNEL_BUILD)/channels_6/workload.log); \
	awk -v line=$$(( (acquired + 1) * 188 + 101 )) 'NR == line { $$0 = ($$0 == "00" ? "01" : "00") } 1' \
	  $(CHANNEL_BUILD)/cases/channels_6/workload/packets_c2.hex > $(CHANNEL_BUILD)/fault/cases/workload/packets_c2.hex
	@$(call sim_run,$(CHANNEL_BUILD)/channels_6/files.f,qfe_tb_channels,+test=workload +cases=$(CHANNEL_BUILD)/fault/cases) \
	  > $(CHANNEL_BUILD)/fault/damaged_case.log 2>&1 || true
	@python3 model/make_channel_cases.py --channels 6 --idle 3 --out $(CHANNEL_BUILD)/fault/idle_cases \
	  > $(CHANNEL_BUILD)/fault/idle_cases.log || { cat $(CHANNEL_BUILD)/fault/idle_cases.log; exit 1; }
	@$(call sim_run,$(CHANNEL_BUILD)/channels_6/files.f,qfe_tb_channels,+test=workload +cases=$(CHANNEL_BUILD)/fault/idle_cases) \
	  > $(CHANNEL_BUILD)/fault/idle_channel.log 2>&1 || true
	@echo "idle channel run: $$(tail -n 1 $(CHANNEL_BUILD)/fault/idle_channel.log)"
	@log=$(CHANNEL_BUILD)/channels_6/workload.log; fault=$(CHANNEL_BUILD)/fault; \
	grep -v "BENCH PASS" $$log > $$fault/no_close.log; \
	sed 's/^equalizer: [0-9]*/equalizer: 9999999/' $$log > $$fault/slow_slot.log; \
	grep -v "^channel 3: state" $$log > $$fault/lost_channel.log; \
	status=0; \
	for name in damaged_case idle_channel no_close slow_slot lost_channel; do \
	  case_folder=$(CHANNEL_BUILD)/cases/channels_6/workload; \
	  [ $$name = damaged_case ] && case_folder=$$fault/cases/workload; \
	  [ $$name = idle_channel ] && case_folder=$$fault/idle_cases/workload; \
	  if python3 tests/channels/check_run.py $$fault/$$name.log --channels 6 --test workload \
	    --packets $(subst workload:,,$(filter workload:%,$(CHANNEL_RUNS))) \
	    --case $$case_folder > $$fault/$$name.check 2>&1; then \
	    echo "FAIL: the check passed $$name"; status=1; \
	  else \
	    echo "pass: the check fails on $$name ($$(grep -m 1 '^FAIL' $$fault/$$name.check))"; \
	  fi; \
	done; \
	exit $$status
