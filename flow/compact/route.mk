# global route of the compact derivative
# After the base's slew repair, the register port crossing is repaired again on the global-route wires
# (flow/compact/global_route_crossing.tcl).
export BASE_POST_GLOBAL_ROUTE_TCL := $(POST_GLOBAL_ROUTE_TCL)
export POST_GLOBAL_ROUTE_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/global_route_crossing.tcl
