# floorplan of the compact derivative
# Pins come from the derivative's own interface, written from its development build (make interface), whose pins
# flow/compact/pins_start.py had placed on 1.0's edges in 1.0's order.
compact_floorplan_scripts := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export INTERFACE_DEF = $(abspath $(compact_floorplan_scripts)/../../signoff/interface_compact.def)
