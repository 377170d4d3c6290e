FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad
NUM_CORES ?= 8

DESIGN := dpd
WORK_HOME := $(CURDIR)/build/$(DESIGN)

# The variant base is the release, the whole flow on rtl/. The variant eco is a metal-only change of it, with the
# patches of eco/ applied to a copy of rtl/ and mapped onto the spare cells of the routed base. Any other variant is a
# trial under a name of its own (FLOW_VARIANT=trial).
FLOW_VARIANT ?= base
RESULTS := $(WORK_HOME)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)
OUT := $(WORK_HOME)$(if $(filter-out base,$(FLOW_VARIANT)),/$(FLOW_VARIANT))
STAMPS := $(OUT)/stamps
VIEWS := $(OUT)/views

RELEASES := doc/releases.csv

# release 2.0, built in a clone of its own commit at the thread count at which its databases repeat, for the
# endpoint comparison and the power breakdown of this release
PREVIOUS_VERSION := 2.0
PREVIOUS_COMMIT := $(shell awk -F, '$$1 == "$(PREVIOUS_VERSION)" {print $$2}' $(RELEASES))
PREVIOUS := $(CURDIR)/build/release_$(subst .,_,$(PREVIOUS_VERSION))
PREVIOUS_RESULTS := $(PREVIOUS)/main/build/$(DESIGN)/results/asap7/$(DESIGN)/base

# release 2.1, the release of the full outline, which the base variant must rebuild exactly
BASE_RELEASE := 2.1
BASE_RELEASE_SHA1 := $(shell awk -F, '$$1 == "$(BASE_RELEASE)" {print $$7}' $(RELEASES))

# release 1.2, whose abstract the block keeps and whose database the timing plan of the 1.25 GHz grade read
RELEASE_1_2_COMMIT := $(shell awk -F, '$$1 == "1.2" {print $$2}' $(RELEASES))
RELEASE_1_2 := $(CURDIR)/build/release_1_2
RELEASE_1_2_RESULTS := $(RELEASE_1_2)/main/build/$(DESIGN)/results/asap7/$(DESIGN)/eco

# the routed base of a metal-only change, and its floorplan, bit slices and spare sites
# A metal-only change takes either release as its base: the variant eco changes the base variant (2.1), and
# compact_eco the compact derivative (3.0). Each has its own build folder and sign-off configuration.
COMPACT := $(filter compact compact_%,$(FLOW_VARIANT))
IS_ECO := $(filter eco compact_eco,$(FLOW_VARIANT))
BASE_VARIANT := $(if $(COMPACT),compact,base)
ECO_VARIANT := $(if $(COMPACT),compact_eco,eco)
BASE_WORK := $(WORK_HOME)$(if $(COMPACT),/compact)
BASE_RESULTS := $(WORK_HOME)/results/asap7/$(DESIGN)/$(BASE_VARIANT)
BASE_CONFIG := $(CURDIR)/flow/$(if $(COMPACT),compact/)config.mk
PLAN := $(if $(IS_ECO),$(BASE_WORK),$(OUT))
SIGNOFF_CONFIG := signoff/dpd$(if $(COMPACT),_compact)$(if $(IS_ECO),_eco).toml

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command line.
# DFFHQx4 is barred because it has no scan flop.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# extra ORFS variables for a trial run, for example ORFS_ARGS='PLACE_DENSITY=0.62'
ORFS_ARGS ?=

# flow settings, which a variant with files of its own replaces (flow/VARIANT/variant.mk)
DESIGN_CONFIG := $(CURDIR)/flow/config.mk
FLOORPLAN_ARGS :=

ORFS = $(MAKE) --no-print-directory -C $(WORK_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) FLOORPLAN_BUILD_DIR=$(PLAN) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' $(ORFS_ARGS)

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all synth floorplan place place-check cts grt route final views netlist ci-place bench ci FORCE
all: final

# stage inputs
# A stage is rebuilt when the hash of its inputs and settings changes, not when a file is only touched.
SETTINGS = $(DONT_USE_CELLS) $(ORFS_ARGS)
synth_INPUTS = $(RTL) design.json constraints/func.sdc flow/config.mk
outline_INPUTS = flow/floorplan.py
floorplan_INPUTS = flow/config.mk flow/floorplan.mk $(PLAN)/floorplan.mk $(PLAN)/floorplan.json constraints/func.sdc \
	flow/scan_swap.tcl flow/keepout.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl signoff/interface_1_0.def
slices_INPUTS = flow/slices.py rtl/interpolator.sv $(PLAN)/floorplan.json
spares_INPUTS = flow/spares.py flow/slices.py $(PLAN)/floorplan.json $(PLAN)/slices.json
place_INPUTS = flow/place.mk flow/pins.tcl signoff/interface_1_0.def flow/scan_chains.tcl flow/scan_enable.tcl flow/connect_supplies.tcl \
	flow/global_place_hooks.tcl flow/spares.tcl $(PLAN)/slices.tcl $(PLAN)/spare_sites.tcl
cts_INPUTS = flow/cts.mk flow/clock_tree_setup.tcl flow/clock_tree_repair.tcl flow/shift_hold.tcl flow/scan_path_gate.tcl \
	constraints/shift.sdc
route_INPUTS = flow/route.mk flow/global_route_fanout.tcl flow/global_route_slew.tcl
final_INPUTS = flow/final.mk flow/final_layers.tcl flow/final_timing.tcl
views_INPUTS = flow/views.tcl constraints/func.sdc

# The compact derivative, its trials and its metal-only change read the derivative's settings from its folder alone.
ifneq ($(COMPACT),)
include flow/compact/variant.mk
endif

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_INPUTS) > $@.new
	@echo '$(SETTINGS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# final database of the variant: the whole flow, or the base with the ECO
final: $(RESULTS)/6_final.gds

ifeq ($(IS_ECO),)

# synthesis
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	@mkdir -p $(WORK_HOME)
	$(ORFS) clean_synth
	$(ORFS) synth

# die and core from the synthesized netlist
$(PLAN)/floorplan.mk $(PLAN)/floorplan.json &: $(RESULTS)/1_synth.odb $(STAMPS)/outline.sum
	python3 flow/floorplan.py $(RESULTS)/1_2_yosys.v --out $(PLAN) $(FLOORPLAN_ARGS)

# floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan.sum: $(PLAN)/floorplan.mk

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

# bit-slice sites from the floorplan
$(STAMPS)/slices.sum: | $(RESULTS)/2_floorplan.odb

$(PLAN)/slices.tcl: $(RESULTS)/2_floorplan.odb $(STAMPS)/slices.sum
	$(OPENROAD) -exit -no_init -python flow/slices.py $(RESULTS)/2_floorplan.odb \
		--plan $(PLAN)/floorplan.json --out $(PLAN)

# spare cell sites from the floorplan, clear of the slice sites
$(STAMPS)/spares.sum: | $(PLAN)/slices.tcl

$(PLAN)/spare_sites.tcl: $(RESULTS)/2_floorplan.odb $(PLAN)/slices.tcl $(STAMPS)/spares.sum
	$(OPENROAD) -exit -no_init -python flow/spares.py $(RESULTS)/2_floorplan.odb \
		--plan $(PLAN)/floorplan.json --out $(PLAN)

# placement
place: $(RESULTS)/3_place.odb

$(STAMPS)/place.sum: $(PLAN)/slices.tcl $(PLAN)/spare_sites.tcl

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-place

# clock tree, with timing repair on the built tree
cts: $(RESULTS)/4_cts.odb

# The tree step repairs with the functional constraints; hold in shift mode is repaired after it, in a session of
# its own (flow/shift_hold.tcl).
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	rm -f $(RESULTS)/4_2_shift_hold.odb
	$(ORFS) do-4_1_cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	cp $(RESULTS)/4_2_shift_hold.odb $@

# global route, to be judged before detailed routing
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sum
	$(ORFS) do-5_1_grt

# detailed route and fill cells
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, parasitics and GDS

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sum
	$(ORFS) do-finish
	$(ORFS) do-gds

endif

# hand-off views
# Each is written from the routed database and then held to it by scripts/check_views.py.
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef _slow.lib _fast.lib _slow_early.lib _fast_early.lib .v .spef \
	_func.sdc _shift.sdc .stil) \
	$(VIEWS)/scan_chains.json

# The block keeps the outline and the signal and supply pins of release 1.2, whose abstract is committed
# (make reference-lef), and a metal-only change keeps those of its base.
REFERENCE_LEF := $(if $(IS_ECO),$(OUT)/base_release.lef,$(or $(VARIANT_REFERENCE_LEF),signoff/abstract_1_2.lef))

views: $(VIEW_FILES) $(REFERENCE_LEF)
	$(OPENROAD) -exit -no_init -python scripts/check_views.py $(RESULTS)/6_final.odb $(VIEWS) --plan $(PLAN)/floorplan.json \
		--reference-lef $(REFERENCE_LEF)

$(OUT)/base_release.lef: $(BASE_RESULTS)/6_final.gds scripts/abstract_lef.py
	@mkdir -p $(@D)
	$(OPENROAD) -exit -no_init -python scripts/abstract_lef.py $(BASE_RESULTS)/6_final.odb $@

# abstract of release 1.2, from its routed database
.PHONY: reference-lef
reference-lef: $(RELEASE_1_2_RESULTS)/6_final.gds
	$(OPENROAD) -exit -no_init -python scripts/abstract_lef.py $(RELEASE_1_2_RESULTS)/6_final.odb build/abstract_1_2.lef
	{ echo "# Abstract of release 1.2 (commit $(RELEASE_1_2_COMMIT)), written by 'make reference-lef' with"; \
	  echo "# scripts/abstract_lef.py from the routed database of that commit."; cat build/abstract_1_2.lef; } \
		> signoff/abstract_1_2.lef

# The fakeregfile macros have no layout in the kit and stay empty cells.
$(VIEWS)/$(DESIGN).gds: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# abstract with the L-shaped footprint, open on M1 to M7 over the keep-out
$(VIEWS)/$(DESIGN).lef: $(RESULTS)/6_final.gds scripts/abstract_lef.py
	@mkdir -p $(@D)
	$(OPENROAD) -exit -no_init -python scripts/abstract_lef.py $(RESULTS)/6_final.odb $@

# scan netlist, with the chains stitched, the tree and the repairs
netlist: $(VIEWS)/$(DESIGN).v

$(VIEWS)/$(DESIGN).v: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.v $@

# scan chains as a test tool reads them
$(VIEWS)/$(DESIGN).stil: $(VIEWS)/$(DESIGN).v $(VIEWS)/scan_chains.json scripts/scan_chains.py
	python3 scripts/scan_chains.py $(VIEWS)/scan_chains.json $(VIEWS)/$(DESIGN).v $@

$(VIEWS)/scan_chains.json: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(RESULTS)/scan_chains.json $@

# The kit's extraction rules have one corner, so both timing models use this one SPEF.
$(VIEWS)/$(DESIGN).spef: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.spef $@

# Each timing model is written in a session that loads its corner alone, from the constraints without driving cells
# or loads. The block's own figures, to which the model is then raised, are measured after it with the loads, once
# with ideal edges at the input pins and once with the transitions that the functional constraints session finds
# there. The same session writes the early model of the corner, which carries the earliest output arrivals.
$(VIEWS)/$(DESIGN)_model.sdc $(VIEWS)/$(DESIGN)_loads.sdc &: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell\|^set_load' $< > $(VIEWS)/$(DESIGN)_model.sdc
	grep '^set_load' $< > $(VIEWS)/$(DESIGN)_loads.sdc

$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%_early.lib: $(RESULTS)/6_final.gds \
		$(VIEWS)/$(DESIGN)_model.sdc $(VIEWS)/$(DESIGN)_loads.sdc $(VIEWS)/$(DESIGN)_func.sdc $(STAMPS)/views.sum
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$* CORNERS=$* VIEW=model \
		VIEW_SDC=$(VIEWS)/$(DESIGN)_model.sdc VIEW_LOADS=$(VIEWS)/$(DESIGN)_loads.sdc \
		VIEW_TRANSITIONS=$(VIEWS)/$(DESIGN)_func_$*.transitions.sdc VIEW_DIR=$(VIEWS)

# constraints of each mode, with the budgets resolved against this layout at both corners, and the transitions that
# its driving cells give at the pins
$(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/$(DESIGN)_%.sdc: $(RESULTS)/6_final.gds \
		constraints/%.sdc $(STAMPS)/views.sum
	@mkdir -p $(@D)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$* CORNERS='slow fast' VIEW=constraints \
		VIEW_MODE=$* VIEW_SDC=$(CURDIR)/constraints/$*.sdc VIEW_DIR=$(VIEWS)

# layout picture of the documents
.PHONY: picture
PYTHON_EXE ?= python3

picture: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef
	$(PYTHON_EXE) scripts/layout_picture.py $^ $(or $(VARIANT_PICTURE),doc/images/layout.png)

# each view damaged once in a copy, which its check must then fail
.PHONY: views-damage
views-damage: views
	OPENROAD=$(OPENROAD) $(OPENROAD) -exit -no_init -python tests/views/damaged_views.py $(RESULTS)/6_final.odb $(VIEWS) \
		--plan $(PLAN)/floorplan.json --work build/views_damage/$(FLOW_VARIANT) --reference-lef $(REFERENCE_LEF)

# table of the spare cells and their places in the routed database
.PHONY: spare-table
spare-table: $(RESULTS)/6_final.gds
	$(OPENROAD) -exit -no_init -python scripts/spare_table.py $(RESULTS)/6_final.odb --sites $(PLAN)/spare_sites.json \
		$(if $(IS_ECO),--eco $(ECO)/apply/eco.json) --out $(or $(VARIANT_SPARE_TABLE),doc/spares.csv)

# each spare check seen to fail on a damaged copy of the routed database, and in the ECO on a damaged record
.PHONY: spares-damage
spares-damage: $(RESULTS)/6_final.gds
ifneq ($(IS_ECO),)
	OPENROAD=$(OPENROAD) $(OPENROAD) -exit -no_init -python tests/spares/damaged_eco_spares.py $(RESULTS)/6_final.odb \
		--plan $(PLAN)/floorplan.json --eco $(ECO)/apply/eco.json --work build/spares_damage/$(FLOW_VARIANT)
else
	OPENROAD=$(OPENROAD) $(OPENROAD) -exit -no_init -python tests/spares/damaged_spares.py $(RESULTS)/6_final.odb \
		--plan $(PLAN)/floorplan.json --work build/spares_damage/$(FLOW_VARIANT)
endif

# the outline and pins of release 1.0, from its routed database, which the frozen check of sign-off holds this
# build to
.PHONY: interface-start
interface-start:
	scripts/interface_start.sh

place-check: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_check.tcl RUN_LOG_NAME_STEM=3_place_check

# flow check of both variants for every landing, side by side within the cores
.PHONY: ci-place-base ci-place-compact
ci-place: ci-place-base ci-place-compact

ci-place-base:
	NUM_CORES=8 scripts/ci_flow.sh base

ci-place-compact:
	NUM_CORES=7 scripts/ci_flow.sh compact

# lock, bench, coverage and mutants on the RTL
bench:
	signoff run signoff/dpd.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench -j $(NUM_CORES)

# the test command of every landing
ci: bench
	$(MAKE) --no-print-directory -j2 ci-place

# checks that sign-off does not make
.PHONY: four-state scan-shift check-routed

four-state:
	scripts/four_state.sh

scan-shift:
	python3 scripts/scan_shift.py --netlist $(RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.json \
		--work build/scan_shift/$(FLOW_VARIANT)

# scan load, capture and unload
.PHONY: scan-capture scan-capture-damage
scan-capture:
	python3 scripts/scan_capture.py --netlist $(RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.json \
		--work build/scan_capture/$(FLOW_VARIANT)

# capture on damaged copies
scan-capture-damage:
	python3 scripts/scan_capture.py --netlist $(RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.json \
		--work build/scan_capture/$(FLOW_VARIANT)/scan_path_gate --damage scan_path_gate
	python3 scripts/scan_capture.py --netlist $(RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.json \
		--work build/scan_capture/$(FLOW_VARIANT)/functional_gate --damage functional_gate

check-routed:
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py $(RESULTS)/6_final.odb --plan $(PLAN)/floorplan.json \
		--slices $(PLAN)/slices.json --routed $(if $(IS_ECO),--eco $(ECO)/apply/eco.json)

# whole sign-off of both releases, 2.1 (base) and 3.0 (compact), side by side at their own thread counts, and of the
# RTL's four-state run
.PHONY: signoff signoff-base signoff-compact signoff-variant
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-base signoff-compact || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	exit $$status

signoff-base:
	$(MAKE) --no-print-directory -j1 signoff-variant FLOW_VARIANT=base

signoff-compact:
	$(MAKE) --no-print-directory -j1 signoff-variant FLOW_VARIANT=compact

# one variant: every stage from the sources, the command, then the checks that it does not make
VARIANT_CHECKS = scan-shift scan-capture check-routed ir ir-workload update-path scan-enable

signoff-variant: final views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --out build/signoff/$(FLOW_VARIANT) -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory -k $(VARIANT_CHECKS) || status=1; \
	exit $$status

# The base variant's routed database must be that of 2.1's release run, compared by SHA-1 at the release's 8
# threads, so that no change made for another variant reaches it. The repair of the compute reset with a register
# access open changed the RTL of both variants, so this holds only from 2.1's commit to 330e22e, and make signoff no
# longer runs it.
.PHONY: base-hash base-hash-damage
base-hash: $(BASE_RESULTS)/6_final.gds
	scripts/base_hash.sh $(BASE_RESULTS)/6_final.odb $(BASE_RELEASE_SHA1)

base-hash-damage: $(BASE_RESULTS)/6_final.gds
	tests/base_hash/changed_base.sh $(BASE_RESULTS)/6_final.odb $(BASE_RELEASE_SHA1)

# slew and capacitance on the fanout of scan_en, with the enable free of its case analysis
.PHONY: scan-enable
scan-enable: $(RESULTS)/6_final.gds
	@mkdir -p build/scan_enable
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_enable_check.tcl RUN_LOG_NAME_STEM=6_scan_enable \
		SCAN_ENABLE_SDC=$(CURDIR)/constraints/func.sdc SCAN_ENABLE_REPORT=$(CURDIR)/build/scan_enable/$(FLOW_VARIANT).rpt
	head -2 build/scan_enable/$(FLOW_VARIANT).rpt

# slack of the one-cycle adaptation update at the slow corner, which fails below the margin, and in a metal-only
# change also in its base and through the nets that the change taps
.PHONY: update-path
UPDATE_PATH_MARGIN := 100

update-path: $(RESULTS)/6_final.gds
	@mkdir -p build/update_path
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/update_path.tcl RUN_LOG_NAME_STEM=6_update_path UPDATE_PATH_MARGIN=$(UPDATE_PATH_MARGIN) \
		UPDATE_PATH_SDC=$(CURDIR)/constraints/func.sdc UPDATE_PATH_REPORT=$(CURDIR)/build/update_path/$(FLOW_VARIANT).rpt \
		UPDATE_PATH_TAPS=$(if $(IS_ECO),$(CURDIR)/$(ECO)/apply/timed.txt)
ifneq ($(IS_ECO),)
	$(MAKE) --no-print-directory -C $(WORK_HOME) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BASE_CONFIG) \
		WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(BASE_VARIANT) FLOORPLAN_BUILD_DIR=$(BASE_WORK) NUM_CORES=$(NUM_CORES) \
		run RUN_SCRIPT=$(CURDIR)/flow/update_path.tcl RUN_LOG_NAME_STEM=6_update_path UPDATE_PATH_MARGIN=$(UPDATE_PATH_MARGIN) \
		UPDATE_PATH_SDC=$(CURDIR)/constraints/func.sdc UPDATE_PATH_REPORT=$(CURDIR)/build/update_path/$(BASE_VARIANT).rpt
	cat build/update_path/$(BASE_VARIANT).rpt
endif
	cat build/update_path/$(FLOW_VARIANT).rpt

.PHONY: previous grade-timing
previous: $(PREVIOUS_RESULTS)/6_final.gds

$(PREVIOUS_RESULTS)/6_final.gds: FORCE
	scripts/release_build.sh $(PREVIOUS_COMMIT) $(PREVIOUS) final

$(RELEASE_1_2_RESULTS)/6_final.gds: FORCE
	scripts/release_build.sh $(RELEASE_1_2_COMMIT) $(RELEASE_1_2) final

# the routed database of release 1.2 timed against the functional constraints of this commit, its failing setup
# endpoints grouped by class (timing only; nothing is built but release 1.2)
grade-timing: $(RELEASE_1_2_RESULTS)/6_final.gds
	@mkdir -p build/grade_timing
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grade_timing.tcl RUN_LOG_NAME_STEM=6_grade_timing \
		GRADE_ODB=$(RELEASE_1_2_RESULTS)/6_final.odb GRADE_SPEF=$(RELEASE_1_2_RESULTS)/6_final.spef \
		GRADE_SDC=$(CURDIR)/constraints/func.sdc GRADE_REPORT=$(CURDIR)/build/grade_timing
	$(MAKE) --no-print-directory -C $(RELEASE_1_2)/main/build/$(DESIGN) -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(RELEASE_1_2)/main/build/$(DESIGN) FLOW_VARIANT=eco \
		NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=$(CURDIR)/flow/update_path.tcl RUN_LOG_NAME_STEM=6_update_path_grade \
		UPDATE_PATH_SDC=$(CURDIR)/constraints/func.sdc UPDATE_PATH_REPORT=$(CURDIR)/build/grade_timing/update_path.rpt
	cat build/grade_timing/summary.txt build/grade_timing/update_path.rpt

# Every endpoint of this synthesis against release 2.0's: equal in structure, proved equal by ABC, or listed with
# its reason. The error port's ready and the queue's pointers and level must be proved equal.
COMPARE_REQUIRED := error_tready u_adaptation_engine.accept_pointer* u_adaptation_engine.issue_pointer* \
	u_adaptation_engine.queue_level* u_adaptation_engine.error_ready* u_adaptation_engine.settled_count*

.PHONY: compare compare-damage
compare: $(RESULTS)/1_synth.odb $(PREVIOUS_RESULTS)/6_final.gds
	@mkdir -p build/compare
	python3 scripts/eco_patch.py $(PREVIOUS_RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.v --work build/compare \
		--compare tests/compare/changed_endpoints.txt $(foreach pattern,$(COMPARE_REQUIRED),--require '$(pattern)')

compare-damage: $(RESULTS)/1_synth.odb $(PREVIOUS_RESULTS)/6_final.gds
	tests/compare/damaged_netlist.sh $(PREVIOUS_RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.v

# static IR drop at the slow corner, fed over the M9 straps, at the flow's power and at the workload's
# The workload's activity is the one that the sign-off run derived, so ir-workload follows it.
.PHONY: ir ir-workload
ir: $(RESULTS)/6_final.gds
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_ir.tcl RUN_LOG_NAME_STEM=6_ir_flow

ir-workload: $(RESULTS)/6_final.gds
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_ir.tcl RUN_LOG_NAME_STEM=6_ir_workload \
		IR_ACTIVITY=$(CURDIR)/build/signoff/$(FLOW_VARIANT)/activity/activity.tcl

# the same on a global route, for a floorplan trial, with the workload's activity of a sign-off run of the same
# netlist (by default the base's)
IR_GRT_ACTIVITY ?= build/signoff/base/activity/activity.tcl

.PHONY: ir-grt
ir-grt: $(RESULTS)/5_1_grt.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_ir.tcl RUN_LOG_NAME_STEM=5_ir_workload IR_STAGE=grt \
		IR_ACTIVITY=$(CURDIR)/$(IR_GRT_ACTIVITY)

# power at TT with the workload's activity, split by class and by unit, with the parts held to sign-off's total
# The activity and the total are those of a sign-off run on the same database: the variant's own run, or for
# release 2.0 a run of its power group alone in its clone.
.PHONY: power-breakdown power-previous
power_tables = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 POWER_ODB=$(1)/6_final.odb POWER_SPEF=$(1)/6_final.spef \
	POWER_ACTIVITY=$(2)/activity/activity.tcl POWER_SDC=$(CURDIR)/constraints/func.sdc POWER_OUT=$(CURDIR)/$(3) \
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/power_breakdown.tcl

power-breakdown: $(RESULTS)/6_final.gds
	$(call power_tables,$(RESULTS),build/signoff/$(FLOW_VARIANT),build/power/$(FLOW_VARIANT))
	python3 scripts/power_breakdown.py build/power/$(FLOW_VARIANT) --signoff build/signoff/$(FLOW_VARIANT)/report.json \
		--name "$(FLOW_VARIANT) of this commit" --out build/power/$(FLOW_VARIANT)/breakdown.txt

power-previous: $(PREVIOUS_RESULTS)/6_final.gds
	cd $(PREVIOUS)/main && signoff run signoff/dpd.toml --only power --out build/signoff/power -j $(NUM_CORES)
	$(call power_tables,$(PREVIOUS_RESULTS),$(PREVIOUS)/main/build/signoff/power,build/power/release_$(subst .,_,$(PREVIOUS_VERSION)))
	python3 scripts/power_breakdown.py build/power/release_$(subst .,_,$(PREVIOUS_VERSION)) \
		--signoff $(PREVIOUS)/main/build/signoff/power/report.json --name "release $(PREVIOUS_VERSION)" \
		--out build/power/release_$(subst .,_,$(PREVIOUS_VERSION))/breakdown.txt

# the breakdown seen to fail on a changed total and on a short activity
.PHONY: power-damage
power-damage: $(RESULTS)/6_final.gds
	OPENROAD=$(OPENROAD) tests/power/damaged_inputs.sh build/power/$(FLOW_VARIANT) build/signoff/$(FLOW_VARIANT) \
		$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef

# metal-only ECO on the routed base
# The patches in eco/ change a copy of rtl/, which stays the frozen RTL of the base. The copy is synthesized as the
# flow synthesizes, its changed endpoints are mapped onto the spare cells, and every signal net is routed again on the
# base's cells. Results go to the variant eco, or compact_eco for a change of the compact derivative.
ECO := build/$(ECO_VARIANT)

# a trial of the stage takes its patches from elsewhere, for example ECO_PATCH_DIR=tests/eco/trial
ECO_PATCH_DIR ?= eco
ECO_PATCHES := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_START := $(BASE_RESULTS)
ECO_RESULTS := $(WORK_HOME)/results/asap7/$(DESIGN)/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) --no-print-directory -C $(WORK_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BASE_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ECO_VARIANT) FLOORPLAN_BUILD_DIR=$(BASE_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' VERILOG_FILES='$(addprefix $(CURDIR)/$(ECO)/,$(RTL))'

.PHONY: eco eco-patch-damage

eco: $(ECO_RESULTS)/6_final.gds

# The copy is written again when the patch folder changes, so that a trial's copy never stands in for eco/.
$(ECO)/patch_dir.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(ECO_PATCH_DIR)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/design.json: design.json $(RTL) $(wildcard tb/*) $(ECO_PATCHES) scripts/eco_copy.py $(ECO)/patch_dir.txt
	python3 scripts/eco_copy.py --patches $(ECO_PATCH_DIR) --out $(ECO)

ifneq ($(IS_ECO),)
$(BASE_RESULTS)/6_final.gds:
	$(MAKE) final FLOW_VARIANT=$(BASE_VARIANT)
endif

# layers of the change's GDS that differ from the base's
.PHONY: eco-layers
eco-layers: $(ECO_RESULTS)/6_final.gds
	@mkdir -p build/layers
	$(PYTHON_EXE) scripts/layer_changes.py $(BASE_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds --out build/layers/$(ECO_VARIANT).txt

# the patch check seen to fail on a patch that no longer fits rtl/
eco-patch-damage:
	tests/eco/stale_patch.sh

$(ECO_RESULTS)/1_2_yosys.v: $(ECO)/design.json flow/config.mk constraints/func.sdc
	@mkdir -p $(WORK_HOME)
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth

$(ECO)/patch/patch.json: $(ECO_RESULTS)/1_2_yosys.v $(ECO_START)/6_final.gds scripts/eco_patch.py
	python3 scripts/eco_patch.py $(ECO_START)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v --routed $(ECO_START)/6_final.v \
		--work $(ECO)/patch

$(ECO)/apply/eco.json: $(ECO)/patch/patch.json flow/eco_apply.py
	$(OPENROAD) -exit -no_init -python flow/eco_apply.py $(ECO_START)/6_final.odb --patch $< \
		--spares $(BASE_WORK)/spare_sites.json --chains $(ECO_START)/scan_chains.json --out $(ECO)/apply

# every signal net of the patched database routed again, on the base's cells
$(ECO_RESULTS)/5_route.odb: $(ECO)/apply/eco.json flow/eco_route.py
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.py RUN_LOG_NAME_STEM=5_eco_route \
		ECO_PATCHED_ODB=$(CURDIR)/$(ECO)/apply/patched.odb ECO_WORK=$(CURDIR)/$(ECO)/route ECO_ODB=$@
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO)/apply/scan_chains.json $(ECO_RESULTS)/scan_chains.json

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb flow/final.mk flow/final_layers.tcl flow/final_timing.tcl
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
