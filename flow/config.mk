export DESIGN_NAME = vpe
export PLATFORM = sky130hd

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build/vpe
export FLOW_DIR PROJECT_DIR BUILD_DIR

include $(FLOW_DIR)/synth.mk

# design
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/vpe_flow.sdc

# stores
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_MASTER = $(SRAM)
# run-time copy with antenna gate areas, made by the Makefile
export ADDITIONAL_LEFS = $(BUILD_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
# The macro has a typical view only. The run-time copy raises its 0.04 ns input
# slew limit, which no net at the slow corner meets and which stops repair_design,
# to the view's 0.5 ns for its other inputs.
export SRAM_LIB = $(BUILD_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_LIBS = $(SRAM_LIB)

# corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)

# floorplan
# floorplan.py derives the outline from the synthesized cell area and writes the
# die and core areas with the placement script for macros and pins, the region
# map and the cut table. Form B has one logic band between the two
# store columns, form A a spine and a fabric column. A build folder of its own
# can take the other form from make's command line (FLOORPLAN_FORM=A).
export FLOORPLAN_FORM ?= B
# smallest gap between store rows, before the top edges are snapped
export FLOORPLAN_GAP ?= 38
FLOORPLAN_OUT = $(BUILD_DIR)/floorplan
-include $(FLOORPLAN_OUT)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_OUT)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# routing layers
# met5 carries only the grid, so every signal stays on met1 to met4.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# placement
export REGION_MAP = $(FLOORPLAN_OUT)/region_map.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pre_detail_place.tcl
# The logic regions start near 60% of their rows, and global placement raises
# the target where a region needs more (0.62 in the band of form B).
export PLACE_DENSITY = 0.60
# The router's estimate in routability mode counts every bin over a macro as
# overflowed, so the mode only raised the target density and inflated cells out
# of the spine into the gaps and the fabric column. It stays off.
export GPL_ROUTABILITY_DRIVEN = 0
# The region map keeps every cell out of the gap ends beside the logic and
# beside the fabric pins. An end at port 1 stops short of the first read pin
# (153 um in) and an end at port 0 short of the first din0 pin (115 um).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_global_place.tcl
export GAP_MOUTH_SPINE = 150
export GAP_MOUTH_FABRIC = 100
# Global placement can leave more cells at the ends of a gap, beside the store
# pins, than the gap's rows hold, so legalization may move a cell 400 um along it.
export DETAIL_PLACEMENT_ARGS = -max_displacement {400 60}
export HOLD_SLACK_MARGIN = 0.05
export SKIP_REPORT_METRICS ?= 0
# Port buffers drive the pin wires to the registers, so they are real buffers
# rather than the smallest cell the resizer would pick (a delay cell).
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
