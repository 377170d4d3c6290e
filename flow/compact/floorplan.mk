# floorplan of the compact derivative
# Pins keep 1.0's edges and order on the derivative's outline (flow/compact/pins_start.py).
export INTERFACE_DEF = $(FLOORPLAN_BUILD_DIR)/pins_start.def
