# Spinette-MER flow settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = spinette_mer
export PLATFORM = sky130hd

# SRAM views
export SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export SRAM_VIEWS_DIR ?= $(PROJECT_DIR)/build/flow/views
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS_DIR)/$(macro).lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# Corners
export CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SPINETTE_SDC = $(PROJECT_DIR)/constraints/func.sdc

# Synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc

# The carry-save trees are written as three-input sums and majorities, so the kit's
# full adders take them one cell each (44,350 cells against 152,067 without the map).
export ADDER_MAP_FILE = $(PLATFORM_DIR)/cells_adders_hd.v

# The area script gave 2.4 times the cells (152,067 against 63,787) and eight times
# the unplaced TNS here, so the stock delay script maps the logic.
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 12056

# Floorplan
export OUTLINE_FILE ?= $(WORK_HOME)/outline-$(or $(FLOW_VARIANT),base).mk
-include $(OUTLINE_FILE)
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Placement
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0

# Timing-driven placement stalled in its first repair for 25 minutes without progress,
# so timing is repaired once after detailed placement instead.
export GPL_TIMING_DRIVEN = 0
export HOLD_SLACK_MARGIN = 0.10
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/place_constraints.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/place_constraints.tcl

# Routed wires and antenna diodes added 12% to the worst placed capacitance and pushed
# 1,193 pins past the 0.75 ns slew limit at ss (run release-2), so repair keeps 20% back.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place_pre.tcl

# Clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl

# The stock repair after the tree would time with the placement constraints, whose clocks
# are still ideal, so post_cts.tcl repairs setup and hold itself once the lanes have their
# delay cells and the constraints are read with propagated clocks.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl

# One delay cell on every cell-port lane centres the data in the window at ss and ff with
# the capture clock at its place in the fwd_clk tree (floorplan document, "Cell port window").
# One buffer of the same size beside each pin keeps the lanes' paths equal.
export LANE_DELAY_CELL = sky130_fd_sc_hd__dlygate4sd3_1
export LANE_BUFFER_CELL = sky130_fd_sc_hd__buf_8

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/eco.tcl

# The routed-database ECO pads core_clk leaves that arrive more than this ahead of the
# latest sink at ss. It keeps 0.05 ns of the 0.6 ns skew target for the wires that the
# ECO routes after it has timed the pads.
export CORE_SKEW_GOAL = 0.55

# Finishing
# Filler cells only: the flow's metal fill reached the database but not the GDS layers
# that the kit gives fill (run dev2), so no metal fill is added.
export USE_FILL = 0
