# The compact derivative (release 3.0): 2.1's synthesis on an outline of its own. Only the variant compact, its
# trials (compact_NAME) and its metal-only change (compact_eco) read this file and the others in flow/compact/, so
# that no setting of the derivative reaches the base.

# flow settings: those of the base, then the derivative's own
DESIGN_CONFIG := $(CURDIR)/flow/compact/config.mk

# thread count at which the derivative's databases repeat, beside the base's 8 within the 15 cores
NUM_CORES := 7

include flow/compact/outline.mk

# The view check holds the derivative's LEF to its own abstract, and its spares have a table of their own.
VARIANT_REFERENCE_LEF := signoff/abstract_compact.lef
VARIANT_SPARE_TABLE := doc/spares_compact.csv
VARIANT_PICTURE := doc/images/layout_compact.png

# This file only joins the variant to the Makefile, so it is no stage's input.
outline_INPUTS += flow/compact/outline.mk
floorplan_INPUTS += flow/compact/config.mk flow/compact/floorplan.mk signoff/interface_compact.def
place_INPUTS += flow/compact/place.mk signoff/interface_compact.def
cts_INPUTS += flow/compact/cts.mk flow/compact/clock_tree_repair.tcl
route_INPUTS += flow/compact/route.mk flow/compact/global_route_crossing.tcl

# pins on 1.0's edges in 1.0's order, from which the derivative's development build took its pins
.PHONY: pins-start
pins-start: $(PLAN)/floorplan.json
	python3 flow/compact/pins_start.py signoff/interface_1_0.def $(PLAN)/floorplan.json $(PLAN)/pins_start.def

# the derivative's own interface, written from its development build once sign-off's frozen check has held that
# build's ports and each pin's edge and order to 1.0's
# Neither this nor the abstract depends on the stages, since the interface is itself an input of the floorplan.
.PHONY: interface
interface:
	python3 scripts/signed_off.py build/signoff/$(FLOW_VARIANT)/report.json $(RESULTS)/6_final.odb --check frozen
	$(OPENROAD) -exit -no_init -python scripts/interface_start.py $(RESULTS)/6_final.odb signoff/interface_compact.def \
		--source "the compact derivative's development build"

# the derivative's own abstract, from the same build, which the view check holds every later build to
.PHONY: abstract
abstract:
	python3 scripts/signed_off.py build/signoff/$(FLOW_VARIANT)/report.json $(RESULTS)/6_final.odb --check frozen
	$(OPENROAD) -exit -no_init -python scripts/abstract_lef.py $(RESULTS)/6_final.odb build/abstract_compact.lef
	{ echo "# Abstract of the compact derivative, written by 'make abstract FLOW_VARIANT=compact' with"; \
	  echo "# scripts/abstract_lef.py from the routed database of its development build."; \
	  cat build/abstract_compact.lef; } > signoff/abstract_compact.lef
