export DESIGN_NAME = book
export DESIGN_NICKNAME = book
export PLATFORM = asap7

BOOK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BOOK_SCRIPTS = $(BOOK_ROOT)/flow/scripts

# inputs
export SYNTH_NETLIST_FILES ?= $(BOOK_ROOT)/build/book/synth/book.v
export SDC_FILE ?= $(BOOK_ROOT)/constraints/book.sdc
EXPIRY_VIEWS ?= $(BOOK_ROOT)/build/expiry/views
export ADDITIONAL_LEFS = $(EXPIRY_VIEWS)/expiry.lef
export ADDITIONAL_LIBS = $(EXPIRY_VIEWS)/expiry_slow.lib
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# floorplan
export PRE_FLOORPLAN_TCL = $(BOOK_SCRIPTS)/book_floorplan.tcl
export FOOTPRINT_TCL = $(BOOK_SCRIPTS)/book_partitions.tcl
export POST_FLOORPLAN_TCL = $(BOOK_SCRIPTS)/book_post_floorplan.tcl
export BOOK_LAYOUT_SETTINGS
export IO_CONSTRAINTS = $(BOOK_SCRIPTS)/book_pins.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(BOOK_SCRIPTS)/book_tapcell.tcl
export PDN_TCL = $(BOOK_SCRIPTS)/book_pdn.tcl

# placement
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(BOOK_SCRIPTS)/book_west_region.tcl
export POST_GLOBAL_PLACE_TCL = $(BOOK_SCRIPTS)/book_post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(BOOK_SCRIPTS)/place_report.tcl
export SCAN_SINK_INSTANCE = u_expiry0
export SCAN_SOURCE_INSTANCE = u_expiry7
export SCAN_GROUP_BY_CLOCK = 1
# scan flops, once swapped in, may be resized like the rest
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG*

# corners from the clock tree on, each with the partition's view of that corner
ifneq ($(filter do-4_% do-5_% do-6_%,$(MAKECMDGOALS)),)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(EXPIRY_VIEWS)/expiry_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(EXPIRY_VIEWS)/expiry_fast.lib
export HOLD_SLACK_MARGIN = 10
endif

# clock tree
export PRE_CTS_TCL = $(BOOK_SCRIPTS)/book_pre_cts.tcl
export BOOK_REPAIR_SETTINGS
export CLOCK_TREE_NO_BANKS = 1
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 -max_sink_slew 70
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BOOK_SCRIPTS)/clock_tree_finish.tcl
export TREE_SDC_FILE := $(SDC_FILE)

# routing
export PRE_GLOBAL_ROUTE_TCL = $(BOOK_SCRIPTS)/book_pre_global_route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# final
export ADDITIONAL_GDS = $(EXPIRY_GDS)
export PRE_FINAL_REPORT_TCL = $(BOOK_SCRIPTS)/book_final_report.tcl
