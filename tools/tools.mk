# SYNTHESIS
SYNTH_TOOL ?= gatesyn
SYNTH_EFFORT ?= medium
SYNTH_COMMAND = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_TOOL_FILES = tools/synth.tcl tools/tools.mk

# PLACE AND ROUTE
# The stock flow runs on the layout tool through OPENROAD_EXE. Its databases are its own, so stages hand over DEF.
PNR_TOOL ?= laypnr
PNR_EXE ?= $(shell command -v $(PNR_TOOL))
PNR_COMMAND = $(PNR_EXE) -no_init -exit -threads $(THREADS)
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

