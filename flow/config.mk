export DESIGN_NAME = dre
export DESIGN_NICKNAME = dre
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist

# SYNTHESIS
# The netlist comes from our own synthesis step, and the flow only reads it.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/dre/synth/dre.v
export SDC_FILE = $(FLOW_DIR)/flow.sdc

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# OUTLINE
# The outline was derived from the measured scan netlist at RTL freeze and is fixed since. Margins are whole
# sites (0.48 um) across and whole rows (3.78 um) up, so that the rows and tracks line up with the die.
export OUTLINE_UTILIZATION = 0.65
export OUTLINE_ASPECT = 1.25
export OUTLINE_CORE = 2519.52 2007.18
export OUTLINE_MARGIN_X = 24.96
export OUTLINE_MARGIN_Y = 18.90
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# SCAN SWAP
export SCAN_FLOP = sg13g2_sdfrbp_1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# MACROS AND PINS
export WEST_ZONE = 250
export MACRO_CHANNEL = 60
export MACRO_HALO_PINS = 40
export MACRO_HALO_BACK = 20
export MACRO_HALO_SIDE = 10
# The pins stay where the committed abstract has them.
export PIN_ABSTRACT = $(PROJECT_DIR)/views/dre.lef
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl

# Holding each band's cells to its row (BAND_ROWS = 1) cost 2 to 3 ns of placed WNS at the present cell
# area, as the logic spread along the strips. The macros and pins still set the rows.
export BAND_ROWS ?= 0

# SPARE CELLS
# Groups of spare cells on a grid over the standard-cell rows, about 1% of the cell area, for metal-only fixes.
export POST_TAPCELL_TCL = $(FLOW_DIR)/spare_cells.tcl
export SPARE_AREA_PCT = 1.0

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.68
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/region_members.tcl

# SCAN STITCH
# Chains by clock, in port order. The scan port budgets in the constraints use the same split.
export SCAN_CHAINS = clk_smp 13 clk_mem 2 clk_ring 1
export SCAN_OUT_GATE = sg13g2_and2_1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# PORT BUFFERS
export PORT_BUFFER_CELL = sg13g2_buf_2

# REPAIR
# Hold into the SRAMs needs this margin on this kit.
export HOLD_SLACK_MARGIN = 0.1

# CLOCK TREE
# The SRAM clock pins are held apart while the register trees are built, then get trees of their own whose lead
# over the mean register arrival (slow corner) is the skew schedule's.
export PRE_CTS_TCL = $(FLOW_DIR)/sram_clock_detach.tcl
export POST_CTS_TCL = $(FLOW_DIR)/sram_clock_taps.tcl
export CTS_CLUSTER_SIZE = 8   # the kit's fanout limit, clocks included
export SRAM_READ_CLOCK_LEAD = 1.0
export SRAM_WRITE_CLOCK_LEAD = 0.9
export SRAM_CLOCK_LEAD_TOLERANCE = 0.05
export SRAM_CLOCK_MAX_STEPS = 8
export SRAM_CLOCK_ROOT_CELL = sg13g2_buf_8
export SRAM_CLOCK_DELAY_CELL = sg13g2_buf_4

# Repair waits for the tree, since port budgets count from the mean register arrival, which the constraints
# only know once they are read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(FLOW_DIR)/flow.sdc

# GLOBAL ROUTE
export SKIP_ANTENNA_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FILL
# Plain fill cells only, since the decap cells break rule M1.b of this kit.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
