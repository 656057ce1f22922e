include $(dir $(lastword $(MAKEFILE_LIST)))../book/config.mk

# the change is made on release 1.0's routed top, in a variant of its own
export FLOW_VARIANT = eco
export ECO_START_ODB = ../base/6_final.odb
export ECO_START_SDC = ../base/6_final.sdc

# both corners in every step of the change, with the partition's view of each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(EXPIRY_VIEWS)/expiry_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(EXPIRY_VIEWS)/expiry_fast.lib
export HOLD_SLACK_MARGIN = 10
