SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLOW_VARIANT ?= base
NUM_CORES := 8

# The platform config overwrites DONT_USE_CELLS, so it is given here. DFFHQx4
# has no scan twin and must never be mapped.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: FORCE
FORCE:

.PHONY: help
help:
	@echo "targets, for each LEVEL in: $(LEVELS)"
	@echo "  LEVEL-synth LEVEL-floorplan LEVEL-place LEVEL-cts"
	@echo "  LEVEL-grt LEVEL-route LEVEL-final LEVEL-gds"
	@echo "  LEVEL-views              abstract and one Liberty model a corner, in build/LEVEL/$(FLOW_VARIANT)/views"
	@echo "  LEVEL-check-floorplan    floorplan and scan checks after global placement"
	@echo "  LEVEL-ci, ci             what CI runs for one level, for every level"
	@echo "  LEVEL-clean              removes build/LEVEL/$(FLOW_VARIANT)"
	@echo "variables: FLOW_VARIANT=$(FLOW_VARIANT)"

# $(1) level, the name of its folder under flow/ and of its top module
define level_rules

$(1)_WORK := $(CURDIR)/build/$(1)/$(FLOW_VARIANT)
$(1)_RESULTS := $$($(1)_WORK)/results
$(1)_VIEWS := $$($(1)_WORK)/views
$(1)_ORFS := $$(MAKE) --no-print-directory -C $$($(1)_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  WORK_HOME=$$($(1)_WORK) \
  RESULTS_DIR=$$($(1)_WORK)/results \
  LOG_DIR=$$($(1)_WORK)/logs \
  REPORTS_DIR=$$($(1)_WORK)/reports \
  OBJECTS_DIR=$$($(1)_WORK)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(ASAP7_DONT_USE)'
$(1)_RTL := $$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
$(1)_SDC := $$(wildcard constraints/$(1).*.sdc)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds $(1)-views
.PHONY: $(1)-check-floorplan $(1)-ci $(1)-clean
$(1)-synth: $$($(1)_RESULTS)/1_synth.odb
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-place: $$($(1)_RESULTS)/3_place.odb
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
$(1)-grt: $$($(1)_RESULTS)/5_1_grt.odb
$(1)-route: $$($(1)_RESULTS)/5_route.odb
$(1)-final: $$($(1)_RESULTS)/6_final.odb
$(1)-gds: $$($(1)_RESULTS)/6_final.gds
$(1)-views: $$($(1)_VIEWS)/$(1).lef $$(foreach corner,slow typical fast,$$($(1)_VIEWS)/$(1)_$$(corner).lib)

# Each step restarts from its own inputs and the result of the step before,
# so an edit reruns the flow from the first step that reads the edited file.
# The list of RTL files is kept in a file that changes only with the list,
# so that edits to other parts of the design file rerun nothing.
$$($(1)_WORK)/rtl_files.txt: FORCE
	@mkdir -p $$(@D)
	@echo '$$($(1)_RTL)' | tr ' ' '\n' > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_RTL) $$($(1)_WORK)/rtl_files.txt $$($(1)_SDC) flow/$(1)/config.mk flow/common/asap7.mk
	@mkdir -p $$($(1)_WORK)
	$$($(1)_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_synth.v

$$($(1)_RESULTS)/2_1_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb flow/$(1)/floorplan.mk flow/common/floorplan_pre.tcl flow/common/scan_swap.tcl
	$$($(1)_ORFS) do-2_1_floorplan

$$($(1)_RESULTS)/2_2_floorplan_macro.odb: $$($(1)_RESULTS)/2_1_floorplan.odb flow/$(1)/macro_place.tcl flow/$(1)/floorplan.tcl
	$$($(1)_ORFS) do-2_2_floorplan_macro

$$($(1)_RESULTS)/2_3_floorplan_tapcell.odb: $$($(1)_RESULTS)/2_2_floorplan_macro.odb
	$$($(1)_ORFS) do-2_3_floorplan_tapcell

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/2_3_floorplan_tapcell.odb flow/$(1)/pdn.tcl flow/common/pdn.tcl
	$$($(1)_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$$($(1)_RESULTS)/3_1_place_gp_skip_io.odb: $$($(1)_RESULTS)/2_floorplan.odb flow/$(1)/place.mk flow/common/scan_stitch.tcl
	$$($(1)_ORFS) do-3_1_place_gp_skip_io

$$($(1)_RESULTS)/3_2_place_iop.odb: $$($(1)_RESULTS)/3_1_place_gp_skip_io.odb flow/$(1)/pins.tcl flow/common/pin_place.tcl
	$$($(1)_ORFS) do-3_2_place_iop

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/3_2_place_iop.odb
	$$($(1)_ORFS) do-3_3_place_gp

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_3_place_gp.odb flow/common/place_repair.tcl flow/common/report.tcl
	$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb flow/$(1)/cts.mk flow/common/cts_pre.tcl flow/common/cts_post.tcl
	$$($(1)_ORFS) do-4_1_cts do-4_cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb
	$$($(1)_ORFS) do-5_1_grt

# detailed route, antenna repair and filler cells
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb
	$$($(1)_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# 6_final.odb, with its .v, .def, .sdc and .spef
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb
	$$($(1)_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb
	$$($(1)_ORFS) do-gds

# Each view is written in an openroad session of its own, and each model
# with its corner alone loaded.
$$($(1)_VIEWS)/$(1).lef: $$($(1)_RESULTS)/6_final.odb flow/common/views.tcl
	$$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	  RUN_LOG_NAME_STEM=views_lef VIEW=lef VIEWS_DIR=$$($(1)_VIEWS)

$$($(1)_VIEWS)/$(1)_%.lib: $$($(1)_RESULTS)/6_final.odb flow/common/views.tcl
	$$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	  RUN_LOG_NAME_STEM=views_$$* VIEW=$$* CORNERS=$$* VIEWS_DIR=$$($(1)_VIEWS)

$(1)-check-floorplan: $$($(1)_RESULTS)/3_3_place_gp.odb scripts/check_floorplan.tcl
	$$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=$$(CHECK_DB)

# sign-off's quick groups, the flow through global placement with the
# floorplan check, and the early sign-off run on the placed database
$(1)-ci:
	signoff run signoff/$(1).toml --only lock,design,bench
	$$(MAKE) --no-print-directory $(1)-check-floorplan
	signoff run signoff/$(1).toml --early $$($(1)_RESULTS)/3_3_place_gp.odb

$(1)-clean:
	rm -rf $$($(1)_WORK)

endef

LEVELS := sbe_partition
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# files of the partition's own that the common rules do not name
$(sbe_partition_RESULTS)/2_2_floorplan_macro.odb: flow/sbe_partition/macro_plan.tcl
$(sbe_partition_RESULTS)/5_1_grt.odb: flow/sbe_partition/route.mk flow/sbe_partition/grt_post.tcl
$(sbe_partition_RESULTS)/6_final.odb: flow/sbe_partition/final_report.tcl

# what CI runs on every landing
include ci.mk

# ---- top level ----

# The top takes the partition as a macro, from the abstract and the Liberty
# views that the partition's run writes, one corner a session.
PARTITION_VARIANT ?= base
PARTITION_VIEWS ?= $(CURDIR)/build/sbe_partition/$(PARTITION_VARIANT)/views
export PARTITION_VIEWS

LEVELS += sbe_engine
$(eval $(call level_rules,sbe_engine))

# files of the top's own that the common rules do not name
$(sbe_engine_RESULTS)/1_synth.odb: $(PARTITION_VIEWS)/sbe_partition.lef \
  $(PARTITION_VIEWS)/sbe_partition_slow.lib $(PARTITION_VIEWS)/sbe_partition_fast.lib
$(sbe_engine_RESULTS)/3_1_place_gp_skip_io.odb: flow/sbe_engine/scan_stitch.tcl
$(sbe_engine_RESULTS)/3_place.odb: flow/sbe_engine/report.tcl
$(sbe_engine_RESULTS)/4_cts.odb: flow/sbe_engine/cts_pre.tcl flow/sbe_engine/cts_post.tcl
$(sbe_engine_RESULTS)/5_1_grt.odb: flow/sbe_engine/route.mk flow/sbe_engine/grt_post.tcl
$(sbe_engine_RESULTS)/6_final.odb: flow/sbe_engine/final_report_pre.tcl flow/sbe_engine/final_report.tcl

# supply bumps for sign-off, from the top's floorplan
.PHONY: sbe_engine-bumps
sbe_engine-bumps: $(sbe_engine_RESULTS)/2_floorplan.odb flow/sbe_engine/bumps.tcl
	BUMPS_DB=$< BUMPS_OUT=flow/sbe_engine/power_sources.toml \
	  openroad -no_init -no_splash -threads 1 -exit flow/sbe_engine/bumps.tcl

# targets that sign-off does not measure, on each level's database
CHECK_STAGE ?= 3_place
CHECK_PARTITION_DB ?= $(CURDIR)/build/sbe_partition/$(PARTITION_VARIANT)/results/$(CHECK_STAGE).odb
.PHONY: sbe_engine-check-targets
sbe_engine-check-targets: scripts/check_targets.tcl
	CHECK_DB=$(CHECK_PARTITION_DB) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl
	CHECK_DB=$(sbe_engine_RESULTS)/$(CHECK_STAGE).odb \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl
