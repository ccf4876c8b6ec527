# Release 2.0 settings: release 1.0's, with the floorplan changes of the P = 8 layout

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# Settings and hooks of release 2.0
P8_FLOW = $(FLOW_ROOT)/flow/p8

# Chien array fenced at the centre during global placement, and input buffers at their pins
# The fence comes before the first placement, by which the scan chains are stitched.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(P8_FLOW)/chien_region.tcl
export POST_GLOBAL_PLACE_TCL = $(P8_FLOW)/port_buffers.tcl

# Each clock gate with its registers
export PRE_CTS_TCL = $(P8_FLOW)/clock_gates.tcl

# Placement density
# The Chien array's column trees overflowed global routing at release 1.0's 0.55.
export PLACE_DENSITY = 0.42

# Clock roots at their pins before the repair after the tree
export POST_CTS_TCL = $(P8_FLOW)/post_cts.tcl
