include $(dir $(lastword $(MAKEFILE_LIST)))../book/config.mk

# placement
# spare clusters, placed after the scan chains are stitched and before legalization, off the
# spine band over the south row's list pins (Specification, section "Spare cells")
export POST_GLOBAL_PLACE_TCL = $(BOOK_SCRIPTS)/book_1150_post_global_place.tcl
export SPARE_REACH = 30
export SPARE_MARGIN = 2
export SPARE_PIN_BAND = 5
export SPARE_LIST_BAND = best_* 9
export POST_DETAIL_PLACE_TCL = $(BOOK_SCRIPTS)/spares_place_report.tcl

# clock tree
# the registers behind the capture gates (u_held_gate: the partitions' lists and the quote port)
# and the merge nodes are clocked early, the capture registers most, so that hold from the
# list pins is met without hold buffers in the spine (runs record "Speed grade: the merge's
# clock")
export PRE_CTS_TCL = $(BOOK_SCRIPTS)/book_1150_pre_cts.tcl
export BOOK_CLOCK_SETTINGS
export MERGE_CLOCK_LATENCY = *u_held_gate* -45 *g_column*u_list_gate* -30 *g_chain*u_list_gate* -20 *u_wire_gate* -10

# hold repair on the routed top, a stage between routing and the final report
# (flow/scripts/book_1150_hold_eco.tcl): a buffer in front of each register input under the
# margin at the fast corner, where the setup slack at the slow corner allows it; the stage
# times both corners (runs record "Speed grade: hold repair on the routed top")
export HOLD_ECO_MARGIN = 8
export HOLD_ECO_BUFFER = BUFx2_ASAP7_75t_R
export HOLD_ECO_SETUP_FLOOR = 50
export HOLD_ECO_ROUNDS = 3
ifeq ($(HOLD_ECO_STAGE),1)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(EXPIRY_VIEWS)/expiry_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(EXPIRY_VIEWS)/expiry_fast.lib
endif
