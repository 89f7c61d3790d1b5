# SYNTHESIS
SYNTH_TOOL ?= gatesyn
SYNTH_EFFORT ?= medium
SYNTH_COMMAND = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_TOOL_FILES = tools/synth.tcl tools/tools.mk
SYNTH_VERSION = $(SYNTH_TOOL) --version

# PLACE AND ROUTE
# The stock flow runs on the layout tool through OPENROAD_EXE. Its databases are its own, so stages hand over DEF.
PNR_TOOL ?= laypnr
PNR_EXE ?= $(shell command -v $(PNR_TOOL))
PNR_COMMAND = $(PNR_EXE) -no_init -exit -threads $(THREADS)
PNR_VERSION = $(PNR_EXE) --version

# CLOCK TREE
# The tree builder spends skew on timing unless -max_skew bounds it. CTS_ARGS replaces the flow's own tree
# options, so the leaf cluster size of flow/config.mk is repeated here.
CTS_MAX_SKEW ?= 0.3
CTS_TOOL_ARGS = -sink_clustering_size 8 -max_skew $(CTS_MAX_SKEW)

ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) CTS_ARGS="$(CTS_TOOL_ARGS)"
