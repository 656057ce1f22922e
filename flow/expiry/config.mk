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

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
