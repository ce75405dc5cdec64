# WORKLOAD DRAWN FROM SEEDS
# Each seed draws a plan A case (eight Annex A channels, the workload's loop settings and carrier
# steps) and a plan B case (eight Annex B or C channels, the reset loop settings). Per channel the
# draw takes the QAM order, the annex on plan B, a symbol clock 300 to 450 ppm off either way, a
# timing phase, a carrier phase, a level and, on plan A, a carrier step of 1.5 to 2 kHz either way
# from symbol 3,200. The ppm range and the step are those of the workload run. Where the plan gives
# no range we chose:
#  - level within 6 dB of the model's 40 LSB RMS either way, the AGC's range
#  - white noise for an SNR of 40 to 46 dB in the symbol-rate band of a 0 dB channel, so 34 to 52 dB
#    per channel with its level; the narrow timing loop holds 256-QAM near 33.5 dB, so the weakest
#    draw still leaves the RS code little to correct
#  - no static carrier offset, whose pull-in the plan gives per annex and order from the model and
#    the carrier_offset run, and no carrier step on plan B, whose reset integral shift does not
#    hold one
#  - the bins of the workload and plan_b runs, and no echo, for which the plan gives no profile
# Plan A needs 4 packets in order on every channel, as the workload run does. Plan B needs 6, as
# the full form of plan_b does, so its 64-QAM Annex B channels run to about 5 ms. The W runs play the
# workload run's own case with only its seed changed (seed 11 is the sign-off's).
SEED_BUILD      ?= $(BUILD)/seeds
SEEDS           ?= $(shell seq 1 20)
SEED_PLANS      ?= A B
SEED_WORKLOAD   ?= 11 21 23 31
SEED_JOBS       ?= 2
SEED_MODEL_JOBS ?= 4
SEED_TIMEOUT    ?= 3600
SEED_CPUS       ?=
SEED_CELLS      := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,\
                     SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
SEED_SOURCES    := $(shell python3 -c "import json; d = json.load(open('design.json')); \
                     print(' '.join(d['files'] + d['bench']['files']))")
SEED_CASE_MODEL := $(addprefix model/,make_seed_cases.py make_cases.py j83.py j83_symbols.py segment.py framer.py)
SEED_RECEIVER   := $(addprefix model/,seed_receiver.py demod_core_ref.py demod_front_ref.py channelizer_ref.py \
                     channelizer_coefficients.py rs_decoder.py)
SEED_RUNS       := $(foreach plan,$(SEED_PLANS),$(foreach seed,$(SEEDS),$(plan)_$(seed))) \
                   $(addprefix W_,$(SEED_WORKLOAD))

.PHONY: seeds seeds-references seeds-runs seeds-summary seeds-fault seeds-timing-study
.PRECIOUS: $(SEED_BUILD)/%/draw.json $(SEED_BUILD)/%/model.json $(SEED_BUILD)/%/sim.log

# BENCH
$(SEED_BUILD)/bench/files.f: design.json tests/seeds/rules.mk tests/seeds/qfe_tb_seeds.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(SEED_CELLS) tb/macros/*.sv $(SEED_SOURCES) tests/seeds/qfe_tb_seeds.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# CASE, REFERENCE RECEIVER, SIMULATION AND VERDICT OF ONE RUN
# A run folder is PLAN_SEED. The verdict is written, never made a make error, so that every run
# reaches the summary; the summary fails for a failed or missing run.
seed_plan = $(firstword $(subst _, ,$(notdir $(1))))
seed_number = $(lastword $(subst _, ,$(notdir $(1))))
seed_test = $(if $(filter B,$(call seed_plan,$(1))),plan_b,workload)

$(SEED_BUILD)/%/draw.json: $(SEED_CASE_MODEL)
	@mkdir -p $(@D)
	nice -n 19 python3 model/make_seed_cases.py --seed $(call seed_number,$*) --plan $(call seed_plan,$*) \
	  --out $(@D) > $(@D)/case.log 2>&1 || { cat $(@D)/case.log; exit 1; }

$(SEED_BUILD)/%/model.json: $(SEED_BUILD)/%/draw.json $(SEED_RECEIVER)
	nice -n 19 python3 model/seed_receiver.py --seed $(call seed_number,$*) --plan $(call seed_plan,$*) \
	  --out $@ > $(@D)/model.log 2>&1 || { rm -f $@; cat $(@D)/model.log; }

$(SEED_BUILD)/%/sim.log: $(SEED_BUILD)/%/draw.json $(SEED_BUILD)/bench/files.f tests/seeds/qfe_tb_seeds.sv \
    $(SEED_SOURCES)
	@start=$$(date +%s); \
	nice -n 19 timeout $(SEED_TIMEOUT) $(if $(SEED_CPUS),taskset -c $(SEED_CPUS)) $(call sim_run,$(SEED_BUILD)/bench/files.f,qfe_tb_seeds,+test=$(call seed_test,$*) +cases=$(@D)) \
	  > $@.part 2>&1 || echo "simulator exit $$?" >> $@.part; \
	echo "wall $$(( $$(date +%s) - start )) s" >> $@.part; mv $@.part $@

$(SEED_BUILD)/%/result.json: $(SEED_BUILD)/%/sim.log $(SEED_BUILD)/%/model.json tests/seeds/check_seeds.py
	-python3 tests/seeds/check_seeds.py judge $(@D) > $(@D)/check.txt 2>&1; tail -n 1 $(@D)/check.txt

# RUNS
# The cases and reference receivers run first, SEED_MODEL_JOBS at once, then at most SEED_JOBS
# simulations at once. The simulator runs on one thread but builds on more, so beside a sign-off
# set SEED_CPUS (for example 13,14) to hold every simulation to those processors.
seeds-references:
	@$(MAKE) --no-print-directory -k -j $(SEED_MODEL_JOBS) $(addprefix $(SEED_BUILD)/,$(addsuffix /model.json,$(SEED_RUNS))) \
	  || echo "FAIL: some cases or references did not build"

seeds-runs: seeds-references
	@$(MAKE) --no-print-directory -k -j $(SEED_JOBS) $(addprefix $(SEED_BUILD)/,$(addsuffix /result.json,$(SEED_RUNS))) \
	  || echo "FAIL: some runs did not build"

seeds-summary:
	@python3 tests/seeds/check_seeds.py summary $(SEED_BUILD) $(SEED_RUNS)

seeds: seeds-runs
	@$(MAKE) --no-print-directory seeds-summary

# FAULTS
# The check must fail on a case with one packet byte changed, and on damaged copies of a passing
# log: no closing line, a channel's probe summary missing, and a reference result missing. The byte
# sits in the packet after the first one that channel 2 matched in the passing run, so the bench
# compares it. SEED_GOOD names a run folder whose plan A run passed.
SEED_GOOD ?= A_4
seeds-fault: $(SEED_BUILD)/bench/files.f
	@good=$(SEED_BUILD)/$(SEED_GOOD); fault=$(SEED_BUILD)/fault; \
	grep -q '^pass' $$good/check.txt 2>/dev/null || { echo "FAIL: $(SEED_GOOD) did not pass, so it cannot stand as the good run"; exit 1; }; \
	rm -rf $$fault && mkdir -p $$fault; \
	for name in damaged_case no_close lost_summary no_reference; do \
	  mkdir -p $$fault/$$name; cp $$good/draw.json $$good/model.json $$fault/$$name/; \
	done; \
	cp -r $$good/workload $$fault/damaged_case/; \
	first=$$(grep -m 1 'channel 2 acquired at packet' $$good/sim.log | awk '{ print $$7 }'); \
	test -n "$$first" || { echo "FAIL: no first match of channel 2 in $(SEED_GOOD)"; exit 1; }; \
	awk -v line=$$(( (first + 1) * 188 + 101 )) 'NR == line { $$0 = ($$0 == "00" ? "01" : "00") } 1' \
	  $$good/workload/packets_c2.hex > $$fault/damaged_case/workload/packets_c2.hex; \
	nice -n 19 timeout $(SEED_TIMEOUT) $(if $(SEED_CPUS),taskset -c $(SEED_CPUS)) $(call sim_run,$(SEED_BUILD)/bench/files.f,qfe_tb_seeds,+test=workload +cases=$$fault/damaged_case) \
	  > $$fault/damaged_case/sim.log 2>&1 || true; \
	grep -v '^BENCH PASS' $$good/sim.log > $$fault/no_close/sim.log; \
	grep -v '^probe summary c3 ' $$good/sim.log > $$fault/lost_summary/sim.log; \
	cp $$good/sim.log $$fault/no_reference/sim.log; rm $$fault/no_reference/model.json; \
	status=0; \
	for name in damaged_case no_close lost_summary no_reference; do \
	  if python3 tests/seeds/check_seeds.py judge $$fault/$$name > $$fault/$$name/check.txt 2>&1; then \
	    echo "FAIL: the check passed $$name"; status=1; \
	  else \
	    echo "pass: the check fails on $$name ($$(grep -m 1 '^FAIL' $$fault/$$name/check.txt))"; \
	  fi; \
	done; \
	exit $$status

# TIMING STUDY
# The reference alone, over the level and timing phase of one plan A channel and three timing loop
# gains. It takes about 25 reference runs.
seeds-timing-study:
	@mkdir -p $(SEED_BUILD)
	nice -n 19 python3 tests/seeds/timing_study.py > $(SEED_BUILD)/timing_study.txt 2>&1; \
	  status=$$?; cat $(SEED_BUILD)/timing_study.txt; exit $$status
