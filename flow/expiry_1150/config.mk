include $(dir $(lastword $(MAKEFILE_LIST)))../expiry/config.mk

# release 1.0's outline, so that the grade drops into the same eight placements
export FLOORPLAN_OUTLINE = 130.032 111.780

# power grid
export PDN_TCL = $(hooks)/expiry_1150_pdn.tcl
export POST_PDN_TCL = $(hooks)/expiry_1150_power_check.tcl
