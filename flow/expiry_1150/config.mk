include $(dir $(lastword $(MAKEFILE_LIST)))../expiry/config.mk

# release 1.0's outline, so that the grade drops into the same eight placements
export FLOORPLAN_OUTLINE = 130.032 111.780

# power grid
export PDN_TCL = $(hooks)/expiry_1150_pdn.tcl
export POST_PDN_TCL = $(hooks)/expiry_1150_power_check.tcl

# spare clusters, placed after the scan chains are stitched and before legalization, within
# reach of every register less a margin for the legalizer (Specification, section "Spare cells")
export POST_GLOBAL_PLACE_TCL = $(hooks)/expiry_1150_post_global_place.tcl
export SPARE_REACH = 20
export SPARE_MARGIN = 2
export SPARE_PIN_BAND = 5
export POST_DETAIL_PLACE_TCL = $(hooks)/spares_place_report.tcl
