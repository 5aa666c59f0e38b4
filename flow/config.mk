# map_detector flow settings

export PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

export DESIGN_NAME = map_detector
export PLATFORM = asap7

# sources and constraints
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/, \
  $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# window SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# libraries and corners
# LVT comes first, so flops, clock gates and clock buffers are LVT. Synthesis
# maps to LVT alone (see the Makefile) and SLVT is left to the resizer, which
# is how its share is held under 28% of cells.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# The RTL imports its package in module headers, which only the slang
# frontend reads.
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# floorplan
# The first synthesis gave 15,137 um2 of cells with scan flops and 22,344 um2
# of SRAMs, which fill 54.0% of a 263.52 um core (4,880 sites by 976 rows).
export CORE_AREA ?= 2.16 2.16 265.68 265.68
export DIE_AREA ?= 0 0 267.84 267.84
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# clock tree
# Clock wires are estimated on M5 (19 ohm/um) rather than at the platform's
# 51 ohm/um, which overstates insertion. The SRAM clock pins leave the macro
# tree and join a register leaf once the tree is built. Port budgets count from
# the built tree, so timing is repaired in the hook after the SDC is read again.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(PROJECT_ROOT)/constraints/func.sdc

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export HOLD_SLACK_MARGIN = 10

# reports
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl
