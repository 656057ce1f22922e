export DESIGN_NAME = expiry
export PLATFORM = asap7

hooks = $(abspath $(dir $(DESIGN_CONFIG))../scripts)

# libraries
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# netlist and constraints
export POST_SYNTH_TCL = $(hooks)/constraints.tcl

# floorplan
export CORE_UTILIZATION = 53
# height over width that keeps the top at 2.5:1 for the three-lane area (Specification,
# section "Partition outline")
export CORE_ASPECT_RATIO = 0.85
export PRE_FLOORPLAN_TCL = $(hooks)/floorplan.tcl
export FOOTPRINT_TCL = $(hooks)/pins.tcl
export POST_FLOORPLAN_TCL = $(hooks)/scan_swap.tcl

# macros, rows and taps
export MACRO_PLACEMENT_TCL = $(hooks)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(hooks)/macro_check.tcl
export MACRO_PLACE_HALO = 2.16 1.08
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PRE_TAPCELL_TCL = $(hooks)/port_registers.tcl
export TAPCELL_TCL = $(hooks)/tapcell.tcl

# power grid
export PDN_TCL = $(hooks)/pdn.tcl
export POST_PDN_TCL = $(hooks)/power_check.tcl

# placement
# the platform bars scan flops outright, but once they have replaced the plain ones
# they may be resized like any other cell
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG*
export PLACE_DENSITY = 0.60
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(hooks)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(hooks)/release_strip.tcl
export POST_DETAIL_PLACE_TCL = $(hooks)/place_report.tcl

# corners from the clock tree on
# placement was closed at the slow corner alone and keeps it. The flow runs each stage in
# a make of its own, whose goal names the stage, so both corners reach stages 4 to 6 only.
ifneq ($(filter do-4_% do-5_% do-6_%,$(MAKECMDGOALS)),)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
endif

# clock tree
# the skew bound keeps the tree builder from spending skew on paths, and the slew bound at
# the slow corner keeps the clock pins under 60 ps at the typical one
export PRE_CTS_TCL = $(hooks)/clock_tree_prepare.tcl
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 -max_sink_slew 70
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(hooks)/clock_tree_finish.tcl
export TREE_SDC_FILE := $(SDC_FILE)

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(hooks)/bank_tracks.tcl

# final
export PRE_FINAL_REPORT_TCL = $(hooks)/net_names.tcl
