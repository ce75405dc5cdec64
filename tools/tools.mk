# TOOL BINDINGS
SIM       := poppy sim
SIM_SEED  ?= 1
SYNTH     := gatesyn
PNR       := laypnr
EQUIV     := eqcheck

# simulation of one unit testbench: $(call sim_run,FILELIST,TOP,PLUSARGS)
sim_run = $(SIM) -f $(1) --top $(2) --seed $(SIM_SEED) $(3)

# simulation of a netlist with the kit's cell models, delays off: $(call sim_netlist,FILELIST,TOP,PLUSARGS)
SIM_THREADS ?= 4
sim_netlist = $(SIM) -nospecify --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(SIM_SEED) $(3)

# simulation of a netlist with SDF delays on one scope, timing checks off:
# $(call sim_sdf,FILELIST,TOP,PLUSARGS,SDF,SCOPE,SIDE), SIDE min, typ or max
sim_sdf = $(SIM) -notimingchecks --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(SIM_SEED) -sdf $(6):$(5)=$(4) $(3)

# TOOLS PRESENT
.PHONY: tools-check
tools-check:
	@for tool in signoff $(firstword $(SIM)) $(SYNTH) $(PNR) $(EQUIV) verilator openroad; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools present"
