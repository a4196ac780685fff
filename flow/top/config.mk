# =============================================================================
# config.mk : ORFS settings of the top level
# =============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM         = asap7
export DESIGN_NAME      = ptt_top
export DESIGN_NICKNAME  = ptt_top
export NUM_CORES        = 8

# The stock metrics report took over five minutes a stage at the top.
export SKIP_REPORT_METRICS = 1

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The tile views come from the tile flow, one Liberty file a corner. The SRAM
# is the kit's macro with its typical view at both corners.
TILE_VIEWS ?= $(PROJECT_ROOT)/build/ptt_tile/results/asap7/ptt_tile/base
SRAM_LEF    = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
SRAM_LIB    = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

export ADDITIONAL_LEFS = $(TILE_VIEWS)/ptt_tile.lef $(SRAM_LEF)
export ADDITIONAL_LIBS = $(TILE_VIEWS)/ptt_tile_slow.lib $(SRAM_LIB)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The tile and the SRAM are taken from their Liberty views as black boxes, so
# neither RTL file is read here.
TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
           $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))

export VERILOG_FILES          = $(TOP_RTL)
export SDC_FILE               = $(PROJECT_ROOT)/flow/sdc/ptt_top_func.sdc
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(PROJECT_ROOT)/flow/common/synth.tcl
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 891
export CLOCK_GATE_CELL        = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS   = 8
export ADDER_MAP_FILE        :=

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/ptt_tile_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/ptt_tile_fast.lib $(SRAM_LIB)
export HOLD_SLACK_MARGIN = 10

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# floorplan.py places the tiles, banks and pins from the macro sizes and
# writes the outline, the macro placement and the pin placement.
-include $(WORK_HOME)/floorplan.mk

export FOOTPRINT_TCL       = $(WORK_HOME)/pin_placement.tcl
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/macro_placement.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/top/pdn.tcl

# Rows stop 2 um short of every macro, which keeps the SRAM pins clear and
# leaves the 10 um channels 6 um of rows for buffers.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.50
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/top/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/top/global_place.tcl

# Repair buffers on the cluster inputs land over the lower tiles, where the
# nearest rows are in a channel or the spine, up to 35 um across and 70 um
# up. The legalizer's default reach of 27 um left two of them unplaced, so
# it may move a cell 50 um across and 100 um up or down.
export DETAIL_PLACEMENT_ARGS = -max_displacement {50 100}

# Scan stitching and setup repair after detailed placement
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/top/place_repair.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/tile/wire_rc.tcl

# The tree is the project's own (flow/top/clock_tree.tcl, run by cts-top in
# place of the stock step): a trunk from the clock pin to the middle of the
# spine, one tap a tile column, and a local tree under each tap. Repair on
# the built tree reads the SDC again. SDC_FILE is unset by then, so the
# path has its own name.
export REPAIR_SDC = $(PROJECT_ROOT)/flow/sdc/ptt_top_func.sdc

# -----------------------------------------------------------------------------
# Routing and finishing
# -----------------------------------------------------------------------------

# Before global routing: a buffer tree on scan_en, and the top's own routing
# adjustment.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top/global_route_pre.tcl

# After global routing: slew, setup and hold repair on the global routes,
# hold in shift mode as well, and the timing reports (global_route_post.tcl).
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top/global_route_post.tcl
export SHIFT_SDC             = $(PROJECT_ROOT)/flow/sdc/ptt_top_shift.sdc

# ASAP7 has no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1

# The stock repair round after global routing re-routes every net it touches
# and repairs hold as well. On the top built on the stand-in views its
# incremental route alone took 32 minutes, and its setup repair had not ended
# after another half hour. It stays off; global_route_post.tcl repairs slew
# and setup alone, which took 20 minutes on the real top (run
# top-route-third).
export SKIP_INCREMENTAL_REPAIR = 1

export ADDITIONAL_GDS       = $(TILE_VIEWS)/final.gds
export PRE_FINAL_REPORT_TCL  = $(PROJECT_ROOT)/flow/top/final_report.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/top/final_timing.tcl
