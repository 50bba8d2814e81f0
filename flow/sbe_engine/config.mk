export LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)

export DESIGN_NAME = sbe_engine
export DESIGN_NICKNAME = sbe_engine

# design files, as listed for sign-off, less the partition's own units
# The partition is read from its Liberty view as a black box. The clock gate
# wrapper is on both lists, and the top uses it too.
LIST_FILES := python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'
ENGINE_FILES := $(shell $(LIST_FILES) $(PROJECT_ROOT)/designs/sbe_engine.json)
PARTITION_FILES := $(filter-out rtl/clock_gate.sv,$(shell $(LIST_FILES) $(PROJECT_ROOT)/designs/sbe_partition.json))
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(filter-out $(PARTITION_FILES),$(ENGINE_FILES)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/sbe_engine.func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# partition views, one Liberty file a corner
PARTITION_VARIANT ?= base
export PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/sbe_partition/$(PARTITION_VARIANT)/views
export PARTITION_LEF = $(PARTITION_VIEWS)/sbe_partition.lef
export PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/sbe_partition_slow.lib
PARTITION_FAST_LIB = $(PARTITION_VIEWS)/sbe_partition_fast.lib
export PARTITION_GDS ?= $(PROJECT_ROOT)/build/sbe_partition/$(PARTITION_VARIANT)/results/6_final.gds

# macros
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
            $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PARTITION_SLOW_LIB)
export ADDITIONAL_GDS = $(PARTITION_GDS)

# synthesis
# The stock adder map brings FAx1 and HAxp5, which the dont-use list bars
# everywhere else and whose CON to SN arc stops the hold repair (ODB-1200).
# abc maps the adders instead.
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943

include $(LEVEL_DIR)/floorplan.mk
include $(LEVEL_DIR)/place.mk
include $(LEVEL_DIR)/cts.mk
include $(LEVEL_DIR)/route.mk
include $(PROJECT_ROOT)/flow/common/asap7.mk

# The hold margin of paths other than scan hops and partition edges
# (grt_pre.tcl), whose hold at FF fell by up to 17.8 ps near the limit from
# global routing to sign-off in the release 1.1 layout.
export HOLD_SLACK_MARGIN = 18

# The common corner lists add every macro view to both corners. The
# partition has a view for each corner, so the fast list takes its own.
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_FAST_LIB)

# Host pins are limited to the west end of the spine, which the common pin
# order cannot express. They stay off M6, where the I/O placer put pins
# against the supply straps that end on the west edge.
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4

# The scan pins are on the west edge, so the top's chains are stitched to
# start and end there.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_stitch.tcl

# The top reports every stage with its own copy of the common report, which
# takes the worst slack over all path groups.
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/report.tcl

# The partitions stay on the macro tree and the clock gates join the
# register tree, so the top has its own tree hooks.
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl

export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt_post.tcl

# M8 and M9 get their resistance before the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report_pre.tcl
export POST_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report.tcl
