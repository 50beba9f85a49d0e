ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

# TOOLS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
LEC ?= eqcheck

THREADS ?= 8

# SYNTHESIS
# $(call synth_command,LEVEL,OUT_DIR,LOG)
synth_command = $(SYNTH) --run-record $(2)/synth_run.json tools/synth.tcl $(1) $(2) > $(3) 2>&1

# LAYOUT
# $(call pnr_script,SCRIPT,LOG)
pnr_script = $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# SIMULATION
# $(call sim_command,FILE_LIST,TOP,SEED)
sim_command = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# $(call sim_all,DESIGN_JSON,OUT_DIR)
sim_all = SIM=$(SIM) tools/sim.sh $(1) $(2)

# EQUIVALENCE
# $(call lec_level,LEVEL)
# The netlist written from the routed database against rtl/, in build/LEVEL/lec.
lec_level = SYNTH=$(SYNTH) PNR=$(PNR) LEC=$(LEC) tools/lec.sh $(1) build/$(1)/lec

endif
