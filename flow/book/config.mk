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
export POST_FLOORPLAN_TCL = $(BOOK_SCRIPTS)/book_channels.tcl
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
export POST_GLOBAL_PLACE_TCL = $(BOOK_SCRIPTS)/book_west_release.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
