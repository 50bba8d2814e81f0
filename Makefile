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

# $(1) stamp, $(2) the files that it covers
# A stamp that does not exist yet is dated 1970, so that results built
# before it stay current. A dry run stamps the inputs that it has not built
# as missing.
write_stamp = mkdir -p $(dir $(1)) && \
  for file in $(patsubst $(CURDIR)/%,%,$(2)); do \
    if [ -e $$file ]; then sha256sum $$file; else echo "missing  $$file"; fi; \
  done > $(1).new && \
  if [ ! -e $(1) ]; then touch -d @0 $(1).new && mv $(1).new $(1); \
  elif cmp -s $(1).new $(1); then rm $(1).new; \
  else mv $(1).new $(1); fi

.PHONY: help
help:
	@echo "targets, for each LEVEL in: $(LEVELS)"
	@echo "  LEVEL-synth LEVEL-floorplan LEVEL-place LEVEL-cts"
	@echo "  LEVEL-grt LEVEL-route LEVEL-final LEVEL-gds"
	@echo "  LEVEL-views              abstract and one Liberty model a corner, in build/LEVEL/$(FLOW_VARIANT)/views"
	@echo "  LEVEL-check-floorplan    floorplan and scan checks after global placement"
	@echo "  LEVEL-ci, ci             what CI runs for one level, for every level"
	@echo "  LEVEL-clean              removes build/LEVEL/$(FLOW_VARIANT)"
	@echo "  eco-rtl                  RTL and testbench of the eco revision, in $(ECO_SRC)"
	@echo "  flat-timing              flat timing of the top with its partitions, each mode and corner"
	@echo "  clock-ports              clock arrival at the port registers of both levels, each corner"
	@echo "  signoff                  every level rebuilt to GDS, sign-off and the own checks"
	@echo "variables: FLOW_VARIANT=$(FLOW_VARIANT) FLAT_VARIANT=$(FLAT_VARIANT) CLOCK_VARIANT=$(CLOCK_VARIANT)"

# $(1) level, the name of its folder under flow/ and of its top module
define level_rules

# The flow's own make runs one step at a time (-j 1): under make -j its
# goals, such as do-yosys-canonicalize and do-yosys, would start together.

$(1)_WORK := $(CURDIR)/build/$(1)/$(FLOW_VARIANT)
$(1)_RESULTS := $$($(1)_WORK)/results
$(1)_VIEWS := $$($(1)_WORK)/views
$(1)_STAMPS := $$($(1)_WORK)/stamps
$(1)_ORFS := $$(MAKE) --no-print-directory -j 1 -C $$($(1)_WORK) -f $(FLOW_HOME)/Makefile \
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
# A step's own files reach it through a stamp that holds their sha256 sums
# and is rewritten only when a sum or the list of files changes. A new
# checkout, whose files all have new dates, then reruns nothing. The stamps
# are written under make -n too (the + prefix), so that a dry run lists only
# the steps that would run.
$(1)_STEPS := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_place 4_cts 5_1_grt 5_2_route 5_route 6_final gds views
$$(foreach step,$$($(1)_STEPS),$$($(1)_STAMPS)/$$(step).sha): FORCE
	+@$$(call write_stamp,$$@,$$(filter-out FORCE,$$^))

$$($(1)_STAMPS)/1_synth.sha: $$($(1)_RTL) $$($(1)_SDC) flow/$(1)/config.mk flow/common/asap7.mk
$$($(1)_RESULTS)/1_synth.odb: $$($(1)_STAMPS)/1_synth.sha
	@mkdir -p $$($(1)_WORK)
	$$($(1)_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_synth.v

$$($(1)_STAMPS)/2_1_floorplan.sha: flow/$(1)/floorplan.mk flow/common/floorplan_pre.tcl flow/common/scan_swap.tcl
$$($(1)_RESULTS)/2_1_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$($(1)_STAMPS)/2_1_floorplan.sha
	$$($(1)_ORFS) do-2_1_floorplan

$$($(1)_STAMPS)/2_2_floorplan_macro.sha: flow/$(1)/macro_place.tcl flow/$(1)/floorplan.tcl
$$($(1)_RESULTS)/2_2_floorplan_macro.odb: $$($(1)_RESULTS)/2_1_floorplan.odb $$($(1)_STAMPS)/2_2_floorplan_macro.sha
	$$($(1)_ORFS) do-2_2_floorplan_macro

$$($(1)_RESULTS)/2_3_floorplan_tapcell.odb: $$($(1)_RESULTS)/2_2_floorplan_macro.odb $$($(1)_STAMPS)/2_3_floorplan_tapcell.sha
	$$($(1)_ORFS) do-2_3_floorplan_tapcell

$$($(1)_STAMPS)/2_floorplan.sha: flow/$(1)/pdn.tcl flow/common/pdn.tcl
$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/2_3_floorplan_tapcell.odb $$($(1)_STAMPS)/2_floorplan.sha
	$$($(1)_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$$($(1)_STAMPS)/3_1_place_gp_skip_io.sha: flow/$(1)/place.mk flow/common/scan_stitch.tcl
$$($(1)_RESULTS)/3_1_place_gp_skip_io.odb: $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_STAMPS)/3_1_place_gp_skip_io.sha
	$$($(1)_ORFS) do-3_1_place_gp_skip_io

$$($(1)_STAMPS)/3_2_place_iop.sha: flow/$(1)/pins.tcl flow/common/pin_place.tcl
$$($(1)_RESULTS)/3_2_place_iop.odb: $$($(1)_RESULTS)/3_1_place_gp_skip_io.odb $$($(1)_STAMPS)/3_2_place_iop.sha
	$$($(1)_ORFS) do-3_2_place_iop

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/3_2_place_iop.odb $$($(1)_STAMPS)/3_3_place_gp.sha
	$$($(1)_ORFS) do-3_3_place_gp

$$($(1)_STAMPS)/3_place.sha: flow/common/place_repair.tcl flow/common/report.tcl
$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_STAMPS)/3_place.sha
	$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$$($(1)_STAMPS)/4_cts.sha: flow/$(1)/cts.mk flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/common/clock_leaf.tcl \
  flow/common/clock_branch.tcl flow/common/scan_restitch.tcl flow/common/hold_hops.tcl flow/common/asap7.mk
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$($(1)_STAMPS)/4_cts.sha
	$$($(1)_ORFS) do-4_1_cts do-4_cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$($(1)_STAMPS)/5_1_grt.sha
	$$($(1)_ORFS) do-5_1_grt

# detailed route and antenna repair, then the last fixes on the routed
# database ($(1)_ROUTE_ECO) and the filler cells
$$($(1)_RESULTS)/5_2_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_STAMPS)/5_2_route.sha
	$$($(1)_ORFS) do-5_2_route

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_2_route.odb $$($(1)_STAMPS)/5_route.sha
	$$($(1)_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc $$($(1)_ROUTE_ECO)

# 6_final.odb, with its .v, .def, .sdc and .spef
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb $$($(1)_STAMPS)/6_final.sha
	$$($(1)_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb $$($(1)_STAMPS)/gds.sha
	$$($(1)_ORFS) do-gds

# Each view is written in an openroad session of its own, and each model
# with its corner alone loaded.
$$($(1)_STAMPS)/views.sha: flow/common/views.tcl
$$($(1)_VIEWS)/$(1).lef: $$($(1)_RESULTS)/6_final.odb $$($(1)_STAMPS)/views.sha
	$$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	  RUN_LOG_NAME_STEM=views_lef VIEW=lef VIEWS_DIR=$$($(1)_VIEWS)

$$($(1)_VIEWS)/$(1)_%.lib: $$($(1)_RESULTS)/6_final.odb $$($(1)_STAMPS)/views.sha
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
$(sbe_partition_STAMPS)/2_2_floorplan_macro.sha: flow/sbe_partition/macro_plan.tcl
$(sbe_partition_STAMPS)/5_1_grt.sha: flow/sbe_partition/route.mk flow/sbe_partition/grt_pre.tcl flow/sbe_partition/grt_post.tcl \
  flow/common/hold_hops.tcl
# Last hold fixes on the routed partition, ahead of the filler cells. Each
# class is repaired before routing with the margin that its measured drop
# needs, and this stage mends the few endpoints beyond it.
sbe_partition_ROUTE_ECO := PRE_FILLCELL_TCL=$(CURDIR)/flow/common/route_eco.tcl \
  ROUTE_ECO_SPLIT_LEAVES= ROUTE_ECO_EDGE_MARGIN=0 ROUTE_ECO_MAX_ENDPOINTS=300
$(sbe_partition_STAMPS)/5_route.sha: flow/common/route_eco.tcl flow/sbe_partition/eco_procs.tcl \
  flow/sbe_partition/eco_access_risk.py flow/common/hold_hops.tcl
$(sbe_partition_STAMPS)/6_final.sha: flow/sbe_partition/final_report.tcl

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
$(sbe_engine_STAMPS)/1_synth.sha: $(PARTITION_VIEWS)/sbe_partition.lef \
  $(PARTITION_VIEWS)/sbe_partition_slow.lib $(PARTITION_VIEWS)/sbe_partition_fast.lib
$(sbe_engine_STAMPS)/3_1_place_gp_skip_io.sha: flow/sbe_engine/scan_stitch.tcl
$(sbe_engine_STAMPS)/3_place.sha: flow/sbe_engine/report.tcl
$(sbe_engine_STAMPS)/4_cts.sha: flow/sbe_engine/cts_pre.tcl flow/sbe_engine/cts_post.tcl flow/sbe_engine/clock_leaf_macros.tcl
$(sbe_engine_STAMPS)/5_1_grt.sha: flow/sbe_engine/route.mk flow/sbe_engine/grt_pre.tcl flow/sbe_engine/grt_post.tcl \
  flow/common/hold_hops.tcl

# Last fixes on the routed top, ahead of the filler cells (flow/common/route_eco.tcl).
# top-clean2 signed off 60.5 ps of clock slew at TT on one register of
# clknet_leaf_2_core_clk, and hold 0.1 ps short at FF on one scan input;
# flat timing found one partition-edge capture 0.8 ps short at FF. With the
# hold repaired by need, 593 endpoints were still short of the stage's
# margin on the routed top of 2234b3d, against a limit of 300, so the top's
# stage may mend up to 1,500.
sbe_engine_ROUTE_ECO := PRE_FILLCELL_TCL=$(CURDIR)/flow/common/route_eco.tcl \
  ROUTE_ECO_SPLIT_LEAVES=clknet_leaf_2_core_clk ROUTE_ECO_EDGE_MARGIN=27 ROUTE_ECO_MAX_ENDPOINTS=1500
$(sbe_engine_STAMPS)/5_route.sha: flow/common/route_eco.tcl flow/sbe_partition/eco_procs.tcl \
  flow/sbe_partition/eco_access_risk.py flow/common/hold_hops.tcl
$(sbe_engine_STAMPS)/6_final.sha: flow/sbe_engine/final_report_pre.tcl flow/sbe_engine/final_report.tcl

# the merge takes the partition's GDS, so a new partition layout streams the top again
$(sbe_engine_STAMPS)/gds.sha: build/sbe_partition/$(PARTITION_VARIANT)/results/6_final.gds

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

# ---- own checks of the routed levels ----

# threads of each own check's session
SCRIPT_THREADS ?= 3

# Flat timing: the top's and the partition's final netlists and parasitics,
# one sta session for each mode and corner. Every session runs, and the rule
# fails after the summary if any of them failed. FLAT_LEVEL=sbe_partition
# times the partition alone.
FLAT_VARIANT ?= base
FLAT_LEVEL ?= sbe_engine
FLAT_TOP_NETLIST ?= build/sbe_engine/$(FLAT_VARIANT)/results/6_final.v
FLAT_TOP_SPEF ?= build/sbe_engine/$(FLAT_VARIANT)/results/6_final.spef
FLAT_PARTITION_NETLIST ?= build/sbe_partition/$(PARTITION_VARIANT)/results/6_final.v
FLAT_PARTITION_SPEF ?= build/sbe_partition/$(PARTITION_VARIANT)/results/6_final.spef
FLAT_OUT := build/scripts/flat_timing/$(FLAT_VARIANT)$(if $(filter sbe_partition,$(FLAT_LEVEL)),/sbe_partition)

.PHONY: flat-timing
flat-timing: scripts/flat_timing.tcl
	@mkdir -p $(FLAT_OUT)
	@failed=0; : > $(FLAT_OUT)/summary.txt; \
	for run in func_slow func_fast shift_slow shift_fast; do \
	  report=$(FLAT_OUT)/$$run.rpt; \
	  FLAT_LEVEL=$(FLAT_LEVEL) FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	    timeout 3600 sta -no_splash -threads $(SCRIPT_THREADS) -exit $< > $$report 2>&1; \
	  status=$$?; \
	  verdict=$$(grep '^flat_timing: ' $$report | tail -1); \
	  echo "$$run, exit $$status: $${verdict:-no verdict, the session crashed or timed out}" | tee -a $(FLAT_OUT)/summary.txt; \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# Clock arrival at the port registers of both levels, one openroad session
# for each level and corner, run and summarized like flat timing.
CLOCK_VARIANT ?= base
CLOCK_OUT := build/scripts/clock_ports

.PHONY: clock-ports
clock-ports: scripts/clock_ports.tcl
	@mkdir -p $(CLOCK_OUT)
	@failed=0; : > $(CLOCK_OUT)/summary.txt; \
	for level in sbe_partition sbe_engine; do for corner in slow typical fast; do \
	  results=build/$$level/$(CLOCK_VARIANT)/results; \
	  report=$(CLOCK_OUT)/$${level}_$$corner.rpt; \
	  CLOCK_DB=$$results/6_final.odb CLOCK_SPEF=$$results/6_final.spef CLOCK_CORNER=$$corner \
	    CLOCK_VIEWS=$$([ $$level = sbe_engine ] && echo $(PARTITION_VIEWS)) \
	    timeout 1800 openroad -no_init -no_splash -threads $(SCRIPT_THREADS) -exit $< > $$report 2>&1; \
	  status=$$?; \
	  verdict=$$(grep '^clock_ports: ' $$report | tail -1); \
	  echo "$${level}_$$corner, exit $$status: $${verdict:-no verdict, the session crashed or timed out}" | tee -a $(CLOCK_OUT)/summary.txt; \
	  [ $$status -eq 0 ] || failed=1; \
	done; done; \
	exit $$failed

# ---- sign-off ----

# Both revisions of every level are rebuilt to GDS and views, then the
# sign-off runs and the own checks follow. Each step waits only for the
# builds that it reads, so independent steps run side by side under
# make -j (SIGNOFF_JOBS). A step whose inputs failed does not run and counts
# as failed. A sign-off run that exits with SIGNOFF OPEN (all that failed is
# on the pending list) counts as open, which the summary lists apart. The
# rule fails after the summary if any step failed or did not run.
SIGNOFF_STEPS := partition-build partition-eco-build engine-build engine-eco-build \
  partition-signoff partition-eco-signoff engine-signoff engine-eco-signoff \
  check-targets check-targets-eco scan-partition scan-partition-eco scan-engine scan-engine-eco \
  xprop probes flat-timing flat-timing-eco clock-ports
SIGNOFF_LOGS := build/signoff/steps
SIGNOFF_JOBS ?= 3
SIGNOFF_THREADS ?= 4
# A sign-off run of make signoff writes its main figures to runs/signoff.csv
# (the record check), to be committed with the run's record.
# SIGNOFF_RECORD= checks them against the committed file instead.
SIGNOFF_RECORD ?= --record
SIGNOFF_VARIANTS := FLOW_VARIANT=base PARTITION_VARIANT=base
SIGNOFF_ECO_VARIANTS := FLOW_VARIANT=eco PARTITION_VARIANT=eco

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_STEPS))
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	-@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix signoff-,$(SIGNOFF_STEPS))
	@for step in $(SIGNOFF_STEPS); do \
	  echo "$$step: $$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null || echo 'not run')"; \
	done | tee $(SIGNOFF_LOGS)/summary.txt; \
	failed=$$(grep -v -e ': pass$$' -e ': open$$' $(SIGNOFF_LOGS)/summary.txt | cut -d: -f1 | paste -sd ' ' -); \
	open=$$(grep ': open$$' $(SIGNOFF_LOGS)/summary.txt | cut -d: -f1 | paste -sd ' ' -); \
	echo "sign-off: $(words $(SIGNOFF_STEPS)) steps, failed or not run: $${failed:-none}, open: $${open:-none} (logs in $(SIGNOFF_LOGS))"; \
	[ -z "$$failed" ]

$(addprefix signoff-,$(SIGNOFF_STEPS)): signoff-%:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "== $* started $$(date -u +%H:%M)"
	@if $(MAKE) --no-print-directory signoff-run-$* > $(SIGNOFF_LOGS)/$*.log 2>&1; then \
	  if grep -q '^SIGNOFF OPEN' $(SIGNOFF_LOGS)/$*.log; \
	  then echo open > $(SIGNOFF_LOGS)/$*.status; echo "== $* open $$(date -u +%H:%M)"; \
	  else echo pass > $(SIGNOFF_LOGS)/$*.status; echo "== $* passed $$(date -u +%H:%M)"; fi; \
	else echo fail > $(SIGNOFF_LOGS)/$*.status; echo "== $* failed $$(date -u +%H:%M)"; exit 1; fi

# what each step waits for
signoff-engine-build signoff-partition-eco-build signoff-partition-signoff signoff-scan-partition: signoff-partition-build
signoff-engine-eco-build: signoff-engine-build signoff-partition-eco-build
signoff-partition-eco-signoff signoff-scan-partition-eco: signoff-partition-eco-build
signoff-engine-signoff: signoff-engine-build signoff-partition-signoff
signoff-engine-eco-signoff: signoff-engine-eco-build signoff-partition-eco-signoff
signoff-check-targets signoff-scan-engine signoff-flat-timing signoff-clock-ports: signoff-engine-build
signoff-check-targets-eco signoff-scan-engine-eco signoff-flat-timing-eco: signoff-engine-eco-build

signoff-run-partition-build:
	$(MAKE) --no-print-directory $(SIGNOFF_VARIANTS) sbe_partition-final sbe_partition-gds sbe_partition-views

signoff-run-engine-build:
	$(MAKE) --no-print-directory $(SIGNOFF_VARIANTS) sbe_engine-final sbe_engine-gds

signoff-run-partition-eco-build:
	$(MAKE) --no-print-directory $(SIGNOFF_VARIANTS) ECO_CORES=6 sbe_partition-eco

signoff-run-engine-eco-build:
	$(MAKE) --no-print-directory $(SIGNOFF_VARIANTS) sbe_engine-eco

signoff-run-partition-signoff:
	signoff run signoff/sbe_partition.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)

signoff-run-engine-signoff:
	signoff run signoff/sbe_engine.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)

signoff-run-partition-eco-signoff:
	signoff run signoff/sbe_partition_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)

signoff-run-engine-eco-signoff:
	signoff run signoff/sbe_engine_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)

signoff-run-check-targets:
	$(MAKE) --no-print-directory $(SIGNOFF_VARIANTS) sbe_engine-check-targets CHECK_STAGE=6_final

signoff-run-check-targets-eco:
	$(MAKE) --no-print-directory $(SIGNOFF_ECO_VARIANTS) sbe_engine-check-targets CHECK_STAGE=6_final

# Chains 0 to 7 of the top run through the four partitions, whose final
# netlist is their model. The stitch reports give the lengths of the
# partition's chains and of the top's own chains 8 to 15.
signoff-run-scan-partition:
	python3 scripts/scan_shift.py build/sbe_partition/base/results/6_final.v --chains core_clk:8 \
	  --expect build/sbe_partition/base/reports/scan_chains.rpt --work $(SIGNOFF_LOGS)/scan_partition

signoff-run-scan-partition-eco:
	python3 scripts/scan_shift.py build/sbe_partition/eco/results/6_final.v --chains core_clk:8 \
	  --expect build/sbe_partition/eco/reports/scan_chains.rpt --work $(SIGNOFF_LOGS)/scan_partition_eco

signoff-run-scan-engine:
	python3 scripts/scan_shift.py build/sbe_engine/base/results/6_final.v --chains 'core_clk:14 fab_clk:2' \
	  --model build/sbe_partition/base/results/6_final.v \
	  --expect build/sbe_engine/base/reports/scan_chains.rpt --work $(SIGNOFF_LOGS)/scan_engine

# the top's eco edit adds no register, so the base's stitch report gives its chains
signoff-run-scan-engine-eco:
	python3 scripts/scan_shift.py build/sbe_engine/eco/results/6_final.v --chains 'core_clk:14 fab_clk:2' \
	  --model build/sbe_partition/eco/results/6_final.v \
	  --expect build/sbe_engine/base/reports/scan_chains.rpt --work $(SIGNOFF_LOGS)/scan_engine_eco

signoff-run-xprop:
	python3 scripts/xprop_check.py

signoff-run-probes:
	python3 tb/run_probes.py --jobs $(SIGNOFF_THREADS) --timeout 1800 --work $(SIGNOFF_LOGS)/probes

signoff-run-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_VARIANT=base PARTITION_VARIANT=base SCRIPT_THREADS=$(SIGNOFF_THREADS)

signoff-run-flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_VARIANT=eco PARTITION_VARIANT=eco SCRIPT_THREADS=$(SIGNOFF_THREADS)

signoff-run-clock-ports:
	$(MAKE) --no-print-directory clock-ports CLOCK_VARIANT=base PARTITION_VARIANT=base

# ---- late change ----

# The eco revision's RTL and testbench are copies of the frozen ones with the
# patches of eco/ applied. A hunk that does not apply exactly stops the build.
# As in the level flows, each eco step reads its own files through a stamp
# of their sums, so a new checkout or a new testbench file reruns nothing.
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_STAMPS := $(CURDIR)/build/sbe_partition/eco/stamps
TOP_ECO_STAMPS := $(CURDIR)/build/sbe_engine/eco/stamps
ECO_STAMP_FILES := $(addprefix $(ECO_STAMPS)/,src.sha 1_synth.sha eco_cone.sha eco_edit.sha 6_1_fill.sha 6_final.sha views.sha) \
  $(addprefix $(TOP_ECO_STAMPS)/,1_synth.sha eco_match.sha eco_edit.sha 6_1_fill.sha 6_final.sha views.sha outline.sha)

$(ECO_STAMP_FILES): FORCE
	+@$(call write_stamp,$@,$(filter-out FORCE,$^))

.PHONY: eco-rtl
eco-rtl: $(ECO_SRC)/patches.txt

$(ECO_STAMPS)/src.sha: $(wildcard rtl/*.sv tb/*) $(ECO_PATCHES)
$(ECO_SRC)/patches.txt: $(ECO_STAMPS)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$file || exit 1; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

# The eco revision of the partition is an edit of the routed base database.
# Its netlist for sign-off's equivalence is the patched RTL synthesized with
# the partition's own settings, and the edit copies the changed registers'
# input cones from that netlist.
ECO_CORES ?= 2
ECO_WORK := $(CURDIR)/build/sbe_partition/eco
ECO_RESULTS := $(ECO_WORK)/results
ECO_BASE := $(CURDIR)/build/sbe_partition/base/results
ECO_START := $(ECO_WORK)/start
ECO_RTL := $(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/sbe_partition.json))

# The changed registers: the momentum fields of the state write data and
# the wall code. Synthesis merges bits 31:16 into 47:32, so the momentum
# fields are bits 47:32 and 15:0. The count must match what the patterns
# find in the patched netlist. A register's name ends in a type suffix such
# as $_SDFF_PP0_, matched here by ?_* because a $ would be read as a make
# variable by the flow's make.
ECO_REGISTERS ?= u_update/state_write_data?3[23456789]?* u_update/state_write_data?4[01234567]?* \
  u_update/state_write_data?[0123456789]??_* u_update/state_write_data?1[012345]??_* \
  u_update/wall_code_q?[01]?*
ECO_REGISTER_COUNT ?= 34

ECO_ORFS := $(MAKE) --no-print-directory -j 1 -C $(ECO_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/sbe_partition/config.mk \
  FLOW_VARIANT=eco \
  WORK_HOME=$(ECO_WORK) \
  RESULTS_DIR=$(ECO_RESULTS) \
  LOG_DIR=$(ECO_WORK)/logs \
  REPORTS_DIR=$(ECO_WORK)/reports \
  OBJECTS_DIR=$(ECO_WORK)/objects \
  NUM_CORES=$(ECO_CORES) \
  DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
  VERILOG_FILES='$(ECO_RTL)' \
  ECO_START=$(ECO_START) \
  ECO_REGISTERS='$(ECO_REGISTERS)' \
  ECO_REGISTER_COUNT=$(ECO_REGISTER_COUNT) \
  ECO_CLOCK_PORT=core_clk \
  ECO_SETUP_MARGIN=10 \
  ECO_HOLD_MARGIN=10 \
  ECO_SETUP_EXTRA=30 \
  ECO_TOUCHED_SETUP_EXTRA=15 \
  ECO_HOLD_EXTRA=30 \
  ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R \
  ECO_HOLD_BUFFER_TARGET=30

.PHONY: sbe_partition-eco sbe_partition-eco-synth
sbe_partition-eco: $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/views/sbe_partition.lef \
  $(foreach corner,slow typical fast,$(ECO_WORK)/views/sbe_partition_$(corner).lib)
sbe_partition-eco-synth: $(ECO_RESULTS)/1_synth.v

$(ECO_RTL): $(ECO_SRC)/patches.txt
	@test -e $@

$(ECO_STAMPS)/1_synth.sha: $(ECO_RTL) $(sbe_partition_SDC) flow/sbe_partition/config.mk flow/common/asap7.mk
$(ECO_RESULTS)/1_synth.v: $(ECO_STAMPS)/1_synth.sha
	@mkdir -p $(ECO_WORK)
	$(ECO_ORFS) do-yosys-canonicalize do-yosys
	cp $(ECO_RESULTS)/1_2_yosys.v $@

$(ECO_STAMPS)/eco_cone.sha: flow/sbe_partition/eco_cone.tcl
$(ECO_WORK)/objects/eco_cone.blif: $(ECO_RESULTS)/1_synth.v $(ECO_STAMPS)/eco_cone.sha
	$(ECO_ORFS) run-yosys RUN_YOSYS_ARGS='-c $(CURDIR)/flow/sbe_partition/eco_cone.tcl' 2>&1 | tee $(ECO_WORK)/logs/eco_cone.log

# The edit starts from a copy of the routed base revision, so that a later
# run of the base variant cannot change it under the eco revision and
# sign-off's frozen check. The base results are summed on every run, never
# made from here, and copied again when a sum changes. The copy must match
# those sums.
# The SPEF is summed without its *DATE line, which each extraction writes
# anew, so that a base rebuilt to the same layout does not start the edit
# again.
ECO_START_FILES := 6_final.odb 6_final.sdc 6_final.spef 6_final.v 1_synth.v
start_sums = for file in $(1); do \
    case $$file in \
      *.spef) echo "$$(grep -v '^\*DATE' $$file | sha256sum | cut -d ' ' -f 1)  $$file";; \
      *) sha256sum $$file;; \
    esac; \
  done

$(ECO_START)/base.sha256: FORCE
	+@mkdir -p $(ECO_START)
	+@cd $(ECO_BASE) && $(call start_sums,$(ECO_START_FILES)) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_START)/6_final.odb: $(ECO_START)/base.sha256
	cp $(addprefix $(ECO_BASE)/,$(ECO_START_FILES)) $(ECO_START)/
	cd $(ECO_START) && $(call start_sums,$(ECO_START_FILES)) | cmp - base.sha256

# The edit is written as the fill stage, and the flow's final report then
# writes the netlist, parasitics and reports as for the base revision.
$(ECO_STAMPS)/eco_edit.sha: flow/sbe_partition/eco.tcl flow/sbe_partition/eco_procs.tcl
$(ECO_WORK)/objects/eco_edit.odb: $(ECO_START)/6_final.odb $(ECO_WORK)/objects/eco_cone.blif $(ECO_STAMPS)/eco_edit.sha
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sbe_partition/eco.tcl RUN_LOG_NAME_STEM=eco ECO_STEP=edit

# Detailed routing can stop with DRT-1231 on a pin of an untouched net far
# from the edit, in its second search-and-repair iteration, some 20 minutes
# in: on the clean run's base each round named a new scan input
# (runs/clean_run1.rst), whose wire joins the pin's Metal2 shape in another
# global-routing cell than its access point. Each round therefore also
# destroys the wires of every net so joined (eco_access_risk.py), and of
# every net named so far. After ECO_ROUTE_ROUNDS rounds the stage falls back
# to routing every signal net again from the edit's guides, and
# eco_route.rpt says so. ECO_REROUTE_ALL=1 takes the fallback at once.
ECO_ROUTE_ROUNDS ?= 2
ECO_REROUTE_ALL ?= 0

$(ECO_STAMPS)/6_1_fill.sha: flow/sbe_partition/eco_access_risk.py
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/objects/eco_edit.odb $(ECO_STAMPS)/6_1_fill.sha
	rm -f $(ECO_WORK)/logs/eco_route_*.log
	rounds=$$([ $(ECO_REROUTE_ALL) = 1 ] && echo 0 || echo $(ECO_ROUTE_ROUNDS)); \
	for round in $$(seq $$rounds); do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sbe_partition/eco.tcl RUN_LOG_NAME_STEM=eco_route_$$round \
	    ECO_STEP=route ECO_ROUND=$$round ECO_REROUTE_ALL=0 && exit 0; \
	  grep -q 'DRT-1231' $(ECO_WORK)/logs/eco_route_$$round.log || exit 1; \
	done; \
	round=$$((rounds + 1)); \
	echo "eco: detailed route stopped with DRT-1231 in $$rounds rounds; fallback: every signal net routed again"; \
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sbe_partition/eco.tcl RUN_LOG_NAME_STEM=eco_route_$$round \
	  ECO_STEP=route ECO_ROUND=$$round ECO_REROUTE_ALL=1

$(ECO_STAMPS)/6_final.sha: flow/sbe_partition/final_report.tcl
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(ECO_STAMPS)/6_final.sha
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

$(ECO_STAMPS)/views.sha: flow/common/views.tcl
$(ECO_WORK)/views/sbe_partition.lef: $(ECO_RESULTS)/6_final.odb $(ECO_STAMPS)/views.sha
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	  RUN_LOG_NAME_STEM=views_lef VIEW=lef VIEWS_DIR=$(ECO_WORK)/views

$(ECO_WORK)/views/sbe_partition_%.lib: $(ECO_RESULTS)/6_final.odb $(ECO_STAMPS)/views.sha
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	  RUN_LOG_NAME_STEM=views_$* VIEW=$* CORNERS=$* VIEWS_DIR=$(ECO_WORK)/views

# scan shift through the eco revision's chains, against its stitch report
.PHONY: sbe_partition-eco-scan
sbe_partition-eco-scan: $(ECO_RESULTS)/6_final.odb
	python3 scripts/scan_shift.py $(ECO_RESULTS)/6_final.v --chains core_clk:8 \
	  --expect $(ECO_WORK)/reports/scan_chains.rpt --work $(ECO_WORK)/scan_shift

# The eco revision of the top is an edit of the routed base top. Its only
# RTL change is the ID value, so the patched top is synthesized with the
# top's own settings, and eco_match.py compares it with the routed top's
# netlist: it finds the registers whose next state changed and the cells of
# their new input logic that no net of the routed top carries yet. The edit
# adds those cells, and the top is timed with the eco partition's views and
# streamed with its GDS. Its start is a summed copy of the base results, as
# for the partition.
TOP_ECO_WORK := $(CURDIR)/build/sbe_engine/eco
TOP_ECO_RESULTS := $(TOP_ECO_WORK)/results
TOP_ECO_START := $(TOP_ECO_WORK)/start
TOP_ECO_BASE := $(CURDIR)/build/sbe_engine/base/results
TOP_ECO_VIEWS := $(ECO_WORK)/views
TOP_ECO_PARTITION_FILES := $(filter-out $(ECO_SRC)/rtl/clock_gate.sv,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/sbe_partition.json))
TOP_ECO_RTL := $(addprefix $(CURDIR)/,$(filter-out $(TOP_ECO_PARTITION_FILES),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/sbe_engine.json)))

# The changed registers: bits 1:0 of the read data, which take the ID value.
TOP_ECO_REGISTERS ?= u_ahb_slave/ahb_hrdata[0] u_ahb_slave/ahb_hrdata[1]
TOP_ECO_LIBERTY := $(filter-out %_FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
  $(TOP_ECO_VIEWS)/sbe_partition_slow.lib

TOP_ECO_ORFS := $(MAKE) --no-print-directory -j 1 -C $(TOP_ECO_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/sbe_engine/config.mk \
  FLOW_VARIANT=eco \
  WORK_HOME=$(TOP_ECO_WORK) \
  RESULTS_DIR=$(TOP_ECO_RESULTS) \
  LOG_DIR=$(TOP_ECO_WORK)/logs \
  REPORTS_DIR=$(TOP_ECO_WORK)/reports \
  OBJECTS_DIR=$(TOP_ECO_WORK)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
  VERILOG_FILES='$(TOP_ECO_RTL)' \
  PARTITION_VARIANT=eco \
  PARTITION_VIEWS=$(TOP_ECO_VIEWS) \
  PARTITION_GDS=$(ECO_RESULTS)/6_final.gds \
  BASE_PARTITION_LEF=$(CURDIR)/build/sbe_partition/base/views/sbe_partition.lef \
  ECO_START=$(TOP_ECO_START) \
  ECO_CLOCK_PORT=fab_clk \
  ECO_SETUP_MARGIN=10 \
  ECO_HOLD_MARGIN=10

.PHONY: sbe_engine-eco sbe_engine-eco-synth
sbe_engine-eco: $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_WORK)/reports/outline.rpt
sbe_engine-eco-synth: $(TOP_ECO_RESULTS)/1_synth.v

# die and core of the eco top against the base's start database, beside
# the outline item of sign-off's frozen check
$(TOP_ECO_STAMPS)/outline.sha: scripts/compare_outline.tcl
$(TOP_ECO_WORK)/reports/outline.rpt: $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_STAMPS)/outline.sha
	OUTLINE_START=$(TOP_ECO_START)/6_final.odb OUTLINE_FINAL=$(TOP_ECO_RESULTS)/6_final.odb OUTLINE_REPORT=$@.new \
	  openroad -no_init -no_splash -threads 1 -exit scripts/compare_outline.tcl
	mv $@.new $@

TOP_ECO_START_FILES := $(ECO_START_FILES)

$(TOP_ECO_START)/base.sha256: FORCE
	+@mkdir -p $(TOP_ECO_START)
	+@cd $(TOP_ECO_BASE) && $(call start_sums,$(TOP_ECO_START_FILES)) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_ECO_START)/6_final.odb: $(TOP_ECO_START)/base.sha256
	cp $(addprefix $(TOP_ECO_BASE)/,$(TOP_ECO_START_FILES)) $(TOP_ECO_START)/
	cd $(TOP_ECO_START) && $(call start_sums,$(TOP_ECO_START_FILES)) | cmp - base.sha256

$(filter-out $(ECO_RTL),$(TOP_ECO_RTL)): $(ECO_SRC)/patches.txt
	@test -e $@

$(TOP_ECO_STAMPS)/1_synth.sha: $(TOP_ECO_RTL) $(sbe_engine_SDC) flow/sbe_engine/config.mk flow/common/asap7.mk \
  $(TOP_ECO_VIEWS)/sbe_partition.lef $(TOP_ECO_VIEWS)/sbe_partition_slow.lib $(TOP_ECO_VIEWS)/sbe_partition_fast.lib
$(TOP_ECO_RESULTS)/1_synth.v: $(TOP_ECO_STAMPS)/1_synth.sha
	@mkdir -p $(TOP_ECO_WORK)
	$(TOP_ECO_ORFS) do-yosys-canonicalize do-yosys
	cp $(TOP_ECO_RESULTS)/1_2_yosys.v $@

# both netlists flat, for the comparison
$(TOP_ECO_STAMPS)/eco_match.sha: flow/sbe_engine/eco_blif.tcl flow/sbe_engine/eco_match.py
$(TOP_ECO_WORK)/objects/eco_patch.txt: $(TOP_ECO_RESULTS)/1_synth.v $(TOP_ECO_START)/6_final.odb $(TOP_ECO_STAMPS)/eco_match.sha
	@mkdir -p $(TOP_ECO_WORK)/objects $(TOP_ECO_WORK)/logs $(TOP_ECO_WORK)/reports
	DESIGN_NAME=sbe_engine ECO_LIBERTY='$(TOP_ECO_LIBERTY)' ECO_NETLIST=$(TOP_ECO_START)/6_final.v \
	  ECO_BLIF=$(TOP_ECO_WORK)/objects/eco_base.blif yosys -q -l $(TOP_ECO_WORK)/logs/eco_base_blif.log -c flow/sbe_engine/eco_blif.tcl
	DESIGN_NAME=sbe_engine ECO_LIBERTY='$(TOP_ECO_LIBERTY)' ECO_NETLIST=$(TOP_ECO_RESULTS)/1_synth.v \
	  ECO_BLIF=$(TOP_ECO_WORK)/objects/eco_new.blif yosys -q -l $(TOP_ECO_WORK)/logs/eco_new_blif.log -c flow/sbe_engine/eco_blif.tcl
	python3 flow/sbe_engine/eco_match.py --base $(TOP_ECO_WORK)/objects/eco_base.blif \
	  --new $(TOP_ECO_WORK)/objects/eco_new.blif --liberty $(TOP_ECO_LIBERTY) \
	  --registers $(foreach register,$(TOP_ECO_REGISTERS),'$(register)') --prefix u_ahb_slave/eco_id \
	  --patch $@.new --report $(TOP_ECO_WORK)/reports/eco_match.rpt
	mv $@.new $@

# The edit is written as the fill stage, as for the partition, and the
# route rounds follow the partition's.
$(TOP_ECO_STAMPS)/eco_edit.sha: flow/sbe_engine/eco.tcl flow/sbe_partition/eco_procs.tcl
$(TOP_ECO_WORK)/objects/eco_edit.odb: $(TOP_ECO_START)/6_final.odb $(TOP_ECO_WORK)/objects/eco_patch.txt \
  $(TOP_ECO_STAMPS)/eco_edit.sha $(TOP_ECO_VIEWS)/sbe_partition.lef \
  $(foreach corner,slow fast,$(TOP_ECO_VIEWS)/sbe_partition_$(corner).lib)
	@mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_WORK)/logs
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sbe_engine/eco.tcl RUN_LOG_NAME_STEM=eco ECO_STEP=edit \
	  ECO_PATCH=$(TOP_ECO_WORK)/objects/eco_patch.txt

$(TOP_ECO_STAMPS)/6_1_fill.sha: flow/sbe_partition/eco_access_risk.py
$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_ECO_WORK)/objects/eco_edit.odb $(TOP_ECO_STAMPS)/6_1_fill.sha
	rm -f $(TOP_ECO_WORK)/logs/eco_route_*.log
	rounds=$$([ $(ECO_REROUTE_ALL) = 1 ] && echo 0 || echo $(ECO_ROUTE_ROUNDS)); \
	for round in $$(seq $$rounds); do \
	  $(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sbe_engine/eco.tcl RUN_LOG_NAME_STEM=eco_route_$$round \
	    ECO_STEP=route ECO_ROUND=$$round ECO_REROUTE_ALL=0 && exit 0; \
	  grep -q 'DRT-1231' $(TOP_ECO_WORK)/logs/eco_route_$$round.log || exit 1; \
	done; \
	round=$$((rounds + 1)); \
	echo "eco: detailed route stopped with DRT-1231 in $$rounds rounds; fallback: every signal net routed again"; \
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sbe_engine/eco.tcl RUN_LOG_NAME_STEM=eco_route_$$round \
	  ECO_STEP=route ECO_ROUND=$$round ECO_REROUTE_ALL=1

$(TOP_ECO_STAMPS)/6_final.sha: flow/sbe_engine/final_report_pre.tcl flow/sbe_engine/final_report.tcl
$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_STAMPS)/6_final.sha
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_ORFS) do-6_report

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds
	$(TOP_ECO_ORFS) do-gds

$(TOP_ECO_STAMPS)/views.sha: flow/common/views.tcl
$(TOP_ECO_WORK)/views/sbe_engine.lef: $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_STAMPS)/views.sha
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	  RUN_LOG_NAME_STEM=views_lef VIEW=lef VIEWS_DIR=$(TOP_ECO_WORK)/views

$(TOP_ECO_WORK)/views/sbe_engine_%.lib: $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_STAMPS)/views.sha
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	  RUN_LOG_NAME_STEM=views_$* VIEW=$* CORNERS=$* VIEWS_DIR=$(TOP_ECO_WORK)/views
include handoff.mk
