HANDOFF_DIR := $(CURDIR)/build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 2
HANDOFF_RCX := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# runs behind the databases, each named by the first digits of its sha256;
# a database that two runs gave alike is named by the later one
HANDOFF_RUNS ?= 5116cdc4bc7e:part-route4 68cf8d14188c:top-base2-final 2b187eb787de:part-eco1 4ad5db0d49e6:part-clean1 b880d1075910:top-clean1 275831935c94:part-clean2 56f6c8bde8bc:top-clean2 7cbad713413e:part-eco-clean2 bef13c45d473:part-clean4 cb236a2e248d:top-clean4 c62f4e523e37:part-eco-clean4 bef13c45d473:part-clean5 c62f4e523e37:part-eco-clean5 4b963818171d:top-clean5 \
  275831935c94:part-clean6 7cbad713413e:part-eco-clean6 cb236a2e248d:top-clean6 3ff7f6c79691:top-eco-clean6 \
  75136cc07176:part-r12h 29e78185523c:part-eco-r12h 974370d2e39f:top-r12h \
  5b02b69580cc:top-r12i 29fb34c12dfc:top-eco-r12i
export HANDOFF_RUNS

HANDOFF_ENGINE_ECO := $(TOP_ECO_WORK)

# the kit's cells of one corner, the files that the flow reads
HANDOFF_CORNER_CODES := slow:SS typical:TT fast:FF
HANDOFF_KIT_FILES := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
handoff_code = $(patsubst $(1):%,%,$(filter $(1):%,$(HANDOFF_CORNER_CODES)))
handoff_kit = $(foreach vt,LVT RVT SLVT,$(foreach file,$(HANDOFF_KIT_FILES), \
  $(HANDOFF_ASAP7_LIBS)/asap7sc7p5t_$(subst %,$(vt)_$(call handoff_code,$(1)),$(file))))

# The top's flow names no typical libraries, so its typical model gets them
# here, with the partition's typical model in place of the slow one.
HANDOFF_TYPICAL_LIBS := $(call handoff_kit,typical) \
  $(HANDOFF_ASAP7_LIBS)/fakeregfile_128x64.lib $(HANDOFF_ASAP7_LIBS)/fakeram7_256x32.lib \
  $(PARTITION_VIEWS)/sbe_partition_typical.lib
$(sbe_engine_VIEWS)/sbe_engine_typical.lib: private export TYPICAL_LIB_FILES := $(HANDOFF_TYPICAL_LIBS)
$(sbe_engine_VIEWS)/sbe_engine_typical.lib: $(PARTITION_VIEWS)/sbe_partition_typical.lib
$(TOP_ECO_WORK)/views/sbe_engine_typical.lib: private export TYPICAL_LIB_FILES := \
  $(filter-out $(PARTITION_VIEWS)/%,$(HANDOFF_TYPICAL_LIBS)) $(TOP_ECO_VIEWS)/sbe_partition_typical.lib
$(TOP_ECO_WORK)/views/sbe_engine_typical.lib: $(TOP_ECO_VIEWS)/sbe_partition_typical.lib

# Liberty of one corner for the constraints and their check: $(1) revision,
# $(2) level, $(3) corner. Every SRAM view is read at both levels, as
# sign-off reads them, and the top reads the partition's model of the
# revision from the hand-off.
HANDOFF_SRAMS := $(addprefix $(HANDOFF_ASAP7_LIBS)/,fakeregfile_128x64.lib fakeram7_256x32.lib fakeram_256x64.lib)
handoff_liberty = $(call handoff_kit,$(3)) $(HANDOFF_SRAMS) \
  $(if $(filter sbe_engine,$(2)),$(HANDOFF_DIR)/$(1)/sbe_partition/sbe_partition_$(3).lib)

# inputs that no rule makes
HANDOFF_FIXED_INPUTS := $(HANDOFF_RCX) $(HANDOFF_TYPICAL_LIBS) $(HANDOFF_SRAMS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_kit,$(corner))) \
  $(foreach level,sbe_partition sbe_engine,$(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc))
handoff_missing = $(strip $(foreach file,$(1),$(if $(wildcard $(file)),,$(file))))

# Missing inputs stop make while it reads this file, so that no level build
# starts first.
HANDOFF_GOALS := $(filter handoff handoff-%,$(MAKECMDGOALS))
ifneq ($(filter-out handoff-files,$(HANDOFF_GOALS)),)
ifneq ($(FLOW_VARIANT) $(PARTITION_VARIANT),base base)
$(error handoff: run it with FLOW_VARIANT=base and PARTITION_VARIANT=base, because the eco revision is built by its own rules)
endif
HANDOFF_MISSING := $(call handoff_missing,$(HANDOFF_FIXED_INPUTS))
ifneq ($(HANDOFF_MISSING),)
$(error handoff: missing inputs: $(HANDOFF_MISSING))
endif
endif

handoff_copy = mkdir -p $(@D) && cp $< $@.new && mv $@.new $@

# $(1) revision, $(2) level, $(3) results folder, $(4) views folder
# Each file is copied or written from the level's build, which the level's
# own rules bring up to date first.
define handoff_rules

HANDOFF_$(1)_$(2) := $(HANDOFF_DIR)/$(1)/$(2)
HANDOFF_$(1)_$(2)_FILES := $$(addprefix $$(HANDOFF_$(1)_$(2))/,$(2).odb $(2).gds $(2).v $(2).lef \
  $$(foreach corner,$$(HANDOFF_CORNERS),$(2)_$$(corner).lib $(2)_$$(corner).spef) \
  $$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(HANDOFF_CORNERS),$(2).$$(mode).$$(corner).sdc)) \
  $(2).slacks.csv)
HANDOFF_$(1)_$(2)_MODELS := $$(if $$(filter sbe_engine,$(2)), \
  $$(foreach corner,$$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/sbe_partition/sbe_partition_$$(corner).lib))
HANDOFF_$(1)_$(2)_CHECKS := $$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(HANDOFF_CORNERS), \
  $(HANDOFF_DIR)/checks/$(1)_$(2).$$(mode).$$(corner).csv))

.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $$(HANDOFF_$(1)_$(2))/manifest.txt
handoff-$(1): handoff-$(1)-$(2)

$$(HANDOFF_$(1)_$(2))/$(2).odb: $(3)/6_final.odb
	$$(handoff_copy)

$$(HANDOFF_$(1)_$(2))/$(2).gds: $(3)/6_final.gds
	$$(handoff_copy)

# the final netlist is written with the final database
$$(HANDOFF_$(1)_$(2))/$(2).v: $(3)/6_final.odb
	mkdir -p $$(@D) && cp $(3)/6_final.v $$@.new && mv $$@.new $$@

$$(HANDOFF_$(1)_$(2))/$(2).lef: $(4)/$(2).lef
	$$(handoff_copy)

$$(HANDOFF_$(1)_$(2))/$(2)_%.lib: $(4)/$(2)_%.lib
	$$(handoff_copy)

# Constraints of one mode and corner, $(2).MODE.CORNER.sdc. The committed
# file is read on the routed database with the corner's Liberty, as sign-off
# reads it, and written back with its budgets resolved. A written file that
# sources anything or names /opt is refused.
$$(HANDOFF_$(1)_$(2))/$(2).%.sdc: $(3)/6_final.odb scripts/handoff_sdc.tcl scripts/handoff_gates.tcl \
  $$(wildcard constraints/$(2).*.sdc) $$(HANDOFF_$(1)_$(2)_MODELS)
	mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	HANDOFF_DB=$(3)/6_final.odb HANDOFF_SPEF=$(3)/6_final.spef HANDOFF_ROOT=$(CURDIR) HANDOFF_MODE=$$(basename $$*) \
	  HANDOFF_LIBS='$$(call handoff_liberty,$(1),$(2),$$(subst .,,$$(suffix $$*)))' HANDOFF_SDC=$$@.new \
	  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
	  > $(HANDOFF_DIR)/logs/$(1)_$(2)_$$*_sdc.log 2>&1
	grep -q '^create_clock' $$@.new
	if grep -n -e '^[[:space:]]*source' -e '/opt/' $$@.new; then \
	  echo "$$(@F): the written constraints read a file outside the hand-off"; exit 1; \
	fi
	mv $$@.new $$@

# Reading check of one mode and corner. A plain sta session reads the
# hand-off's netlist, SPEF and constraints with the kit's Liberty, fails on
# any message from read_sdc, and records the worst setup and hold slack.
$(HANDOFF_DIR)/checks/$(1)_$(2).%.csv: $$(HANDOFF_$(1)_$(2))/$(2).%.sdc scripts/handoff_check.tcl scripts/handoff_gates.tcl \
  $$(addprefix $$(HANDOFF_$(1)_$(2))/,$(2).v $$(foreach corner,$$(HANDOFF_CORNERS),$(2)_$$(corner).spef)) \
  $$(HANDOFF_$(1)_$(2)_MODELS)
	mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	HANDOFF_LEVEL=$(2) HANDOFF_REVISION=$(1) HANDOFF_MODE=$$(basename $$*) HANDOFF_CORNER=$$(subst .,,$$(suffix $$*)) \
	  HANDOFF_LIBS='$$(call handoff_liberty,$(1),$(2),$$(subst .,,$$(suffix $$*)))' \
	  HANDOFF_NETLIST=$$(HANDOFF_$(1)_$(2))/$(2).v HANDOFF_SPEF=$$(HANDOFF_$(1)_$(2))/$(2)_$$(subst .,,$$(suffix $$*)).spef \
	  HANDOFF_SDC=$$< HANDOFF_ROWS=$$@.new \
	  sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_check.tcl \
	  > $(HANDOFF_DIR)/logs/$(1)_$(2)_$$*_check.log 2>&1 \
	  || { grep '^handoff_check:' $(HANDOFF_DIR)/logs/$(1)_$(2)_$$*_check.log; exit 1; }
	mv $$@.new $$@

$$(HANDOFF_$(1)_$(2))/$(2).slacks.csv: $$(HANDOFF_$(1)_$(2)_CHECKS)
	{ echo level,revision,mode,corner,check,slack_ns; cat $$^; } > $$@.new
	mv $$@.new $$@

# ASAP7 has one set of extraction rules, so every corner's SPEF is the same
# extraction, run in a session of its own and named by its corner. The
# settings are those of the flow's final report.
$$(HANDOFF_$(1)_$(2))/$(2)_%.spef: $(3)/6_final.odb $(HANDOFF_RCX)
	mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit <(printf '%s\n' \
	  'read_db $$<' \
	  'define_process_corner -ext_model_index 0 $$*' \
	  'extract_parasitics -ext_model_file $(HANDOFF_RCX)' \
	  'write_spef $$@.new') > $(HANDOFF_DIR)/logs/$(1)_$(2)_$$*_spef.log 2>&1
	grep -q '^\*DESIGN "$(2)"' $$@.new
	mv $$@.new $$@

# The manifest also removes the constraints of the earlier hand-off form
# ($(2).MODE.sdc), which were the committed files and read /opt.
$$(HANDOFF_$(1)_$(2))/manifest.txt: $$(HANDOFF_$(1)_$(2)_FILES)
	rm -f $$(foreach mode,$$(HANDOFF_MODES),$$(@D)/$(2).$$(mode).sdc)
	{ sum=$$$$(sha256sum $(3)/6_final.odb | cut -c1-64); run="unnamed run"; \
	  for entry in $$(HANDOFF_RUNS); do \
	    case $$$$sum in $$$${entry%%:*}*) run="run $$$${entry#*:}";; esac; \
	  done; \
	  echo "$(2), $(1) revision, from $(patsubst $(CURDIR)/%,%,$(3)) and $(patsubst $(CURDIR)/%,%,$(4)), $$$$run"; \
	  echo "Liberty models: flow/common/views.tcl, one corner a session, constraints without input drivers"; \
	  echo "SPEF: one extraction a corner with $(HANDOFF_RCX), the only ASAP7 rule set, so the corners differ only in their date"; \
	  echo "constraints: $(2).MODE.CORNER.sdc, the committed constraints written back by write_sdc on this database, one file a corner, with each budget and the clock arrival of its reference register at that corner given as one number"; \
	  echo "timing check: $(2).slacks.csv, worst setup and hold slack of every mode and corner in sta from this folder and the kit's Liberty"; \
	  echo; \
	  cd $$(@D) && sha256sum $$(notdir $$^); } > $$@.new
	mv $$@.new $$@

endef

.PHONY: handoff handoff-base handoff-eco
handoff: handoff-base handoff-eco

$(eval $(call handoff_rules,base,sbe_partition,$(sbe_partition_RESULTS),$(sbe_partition_VIEWS)))
$(eval $(call handoff_rules,base,sbe_engine,$(sbe_engine_RESULTS),$(sbe_engine_VIEWS)))
$(eval $(call handoff_rules,eco,sbe_partition,$(ECO_RESULTS),$(ECO_WORK)/views))
$(eval $(call handoff_rules,eco,sbe_engine,$(HANDOFF_ENGINE_ECO)/results,$(HANDOFF_ENGINE_ECO)/views))

# Port budgets of the partition and pin order of both levels, committed in
# handoff/. They are read from the base revision's final databases as they
# stand, and the files name the run.
HANDOFF_PARTITION_RESULTS := build/sbe_partition/base/results
HANDOFF_ENGINE_RESULTS := build/sbe_engine/base/results

.PHONY: handoff-files
handoff-files: scripts/port_budgets.tcl
	HANDOFF_DB=$(HANDOFF_PARTITION_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_PARTITION_RESULTS)/6_final.spef \
	  HANDOFF_PINS=handoff/sbe_partition.pins.csv HANDOFF_BUDGETS=handoff/sbe_partition.budgets.csv \
	  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $<
	HANDOFF_DB=$(HANDOFF_ENGINE_RESULTS)/6_final.odb HANDOFF_PINS=handoff/sbe_engine.pins.csv \
	  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $<
