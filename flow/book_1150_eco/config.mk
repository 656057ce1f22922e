include $(dir $(lastword $(MAKEFILE_LIST)))../book_1150/config.mk

# the change is made with spare cells on the grade's routed top of release 1.4, in a variant
# of its own; only its nets are routed, on M2 to M4 with vias V1 to V3
export FLOW_VARIANT = eco
export ECO_START_ODB = ../base/6_final.odb
export ECO_START_SDC = ../base/6_final.sdc
export ECO_BOTTOM_LAYER = M2
export ECO_TOP_LAYER = M4

# both corners in every step of the change, with the partition's view of each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(EXPIRY_VIEWS)/expiry_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(EXPIRY_VIEWS)/expiry_fast.lib
