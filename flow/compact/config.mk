# flow settings of the compact derivative: every setting of the base, then the derivative's own
compact_scripts := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(compact_scripts)/../config.mk
include $(compact_scripts)/floorplan.mk
include $(compact_scripts)/place.mk
include $(compact_scripts)/cts.mk
include $(compact_scripts)/route.mk
