include $(dir $(lastword $(MAKEFILE_LIST)))../book_1150/config.mk

# placement
# the spare lattice leaves 3 um of the reach for the moves after global placement, which took
# one register of this netlist 2.02 um, to 30.02 um from its nearest cluster, at 2 um
export SPARE_MARGIN = 3
