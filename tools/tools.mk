# Tool commands of the flow, included by the Makefile

SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)
PNR_RUN = env FLOW_HOOKS=tools/hooks.tcl laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM_RUN = poppy sim
EQUIV_RUN = eqcheck --config
TOOL_FILES = tools/tools.mk $(SYNTH_SCRIPT) tools/cell_count.py

# Further tool rules, one file for each step
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
