# CARRIER OFFSET AT ACQUISITION
# One Annex A 256-QAM channel 2 kHz below its bin centre must deliver the packets due if it locked
# at the retry. Acquisition holds its integral path, so the run fails on this design. It stays out
# of the sign-off list, where a failing run would also stop the mutant and gate-level runs.
OFFSET_BUILD   ?= $(BUILD)/carrier_offset
OFFSET_CELLS   := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,\
                    SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
OFFSET_SOURCES := $(shell python3 -c "import json; d = json.load(open('design.json')); \
                    print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: carrier-offset

carrier-offset:
	@mkdir -p $(OFFSET_BUILD)
	@printf '%s\n' $(OFFSET_CELLS) tb/macros/*.sv $(OFFSET_SOURCES) > $(OFFSET_BUILD)/files.f
	$(call sim_run,$(OFFSET_BUILD)/files.f,qfe_tb,+test=carrier_offset) > $(OFFSET_BUILD)/sim.log 2>&1 \
	  || echo "simulator exit $$?" >> $(OFFSET_BUILD)/sim.log
	@grep '^FAULT 3' $(OFFSET_BUILD)/sim.log || echo "no FAULT 3 line"
	@grep -q "^BENCH PASS$$" $(OFFSET_BUILD)/sim.log
