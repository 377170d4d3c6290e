# The compact derivative (release 3.0): 2.1's synthesis on an outline of its own. Only the variant compact reads
# this file and the others in flow/compact/, so that no setting of the derivative reaches the base.

# flow settings: those of the base, then the derivative's own
DESIGN_CONFIG := $(CURDIR)/flow/compact/config.mk
SIGNOFF_CONFIG := signoff/dpd_compact.toml

# thread count at which the derivative's databases repeat, beside the base's 8 within the 15 cores
NUM_CORES := 7

# A 1.5:1 outline of at most 85% of 2.1's die, on whole rows and sites with the core margin of eight rows: 324 rows
# high (87.480 um) and 2,430 sites wide (131.220 um), 11,479.1 um2 (Release 3.0: the compact derivative, Outline).
# The starting utilization that the cells after the scan swap and the macros give on it also sizes the
# interpolator region and the channel.
FLOORPLAN_ARGS := --die 131.220 87.480 --utilization 0.64

# pins on 1.0's edges in 1.0's order
COMPACT_PINS := $(PLAN)/pins_start.def

outline_INPUTS += flow/compact/variant.mk
floorplan_INPUTS += flow/compact/variant.mk flow/compact/config.mk flow/compact/floorplan.mk flow/compact/pins_start.py
place_INPUTS += flow/compact/pins_start.py
cts_INPUTS += flow/compact/cts.mk

$(COMPACT_PINS): signoff/interface_1_0.def $(PLAN)/floorplan.json flow/compact/pins_start.py
	python3 flow/compact/pins_start.py signoff/interface_1_0.def $(PLAN)/floorplan.json $@

$(RESULTS)/2_floorplan.odb: $(COMPACT_PINS)
