include $(dir $(lastword $(MAKEFILE_LIST)))../expiry/config.mk

# release 1.0's outline, so that the grade drops into the same eight placements
export FLOORPLAN_OUTLINE = 130.032 111.780
