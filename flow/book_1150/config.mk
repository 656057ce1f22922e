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
