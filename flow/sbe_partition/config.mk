export LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)

export DESIGN_NAME = sbe_partition
export DESIGN_NICKNAME = sbe_partition

# design files, as listed for sign-off
DESIGN_JSON := $(PROJECT_ROOT)/designs/sbe_partition.json
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/sbe_partition.func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# synthesis
# Without the stock adder map (FAx1, HAxp5) the adder trees and multipliers
# are mapped by abc for speed. That placed 50 ps better, for 14 % more cells.
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943

include $(LEVEL_DIR)/floorplan.mk
include $(LEVEL_DIR)/place.mk
include $(LEVEL_DIR)/cts.mk
include $(LEVEL_DIR)/route.mk
include $(PROJECT_ROOT)/flow/common/asap7.mk

# repair margins, over the common ones
# Detailed routing cost the update unit's lanes 12 ps of setup against the
# global route. The hold margin is that of paths other than scan hops and
# SRAM inputs (grt_pre.tcl).
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 17
