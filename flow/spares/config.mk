# Release 2.1 settings: release 2.0's, with the units placed along the data flow, spare cells,
# the clock gates at one hub and decap ahead of detailed routing

include $(dir $(lastword $(MAKEFILE_LIST)))../p8/config.mk

SPARES_FLOW = $(FLOW_ROOT)/flow/spares

# Placement
# Units fenced along the data flow for the first placement, registers at their macro and port
# pins, and the spare cells in a grid after global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SPARES_FLOW)/unit_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(SPARES_FLOW)/post_global_place.tcl

# Clock tree
export PRE_CTS_TCL = $(SPARES_FLOW)/clock_gates.tcl

# Global route
export FASTROUTE_TCL = $(SPARES_FLOW)/fastroute.tcl

# Detailed route
export PRE_DETAIL_ROUTE_TCL = $(SPARES_FLOW)/route_start.tcl
