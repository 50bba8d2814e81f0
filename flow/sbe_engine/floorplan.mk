# outline
# Partitions 0 and 1 below the spine and 2 and 3 above it, the west and east
# pairs apart by the channel. The east pair and the upper pair start on the
# 0.432 um and 0.27 um grids, where M5 tracks, sites and rows of both levels
# line up, so the die follows the partition's abstract.
export SPINE_HEIGHT = 59.4
export CHANNEL_WIDTH = 4.32
PARTITION_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(PARTITION_LEF) 2>/dev/null)
ifneq ($(words $(PARTITION_SIZE)),2)
$(error no SIZE in $(PARTITION_LEF); the partition's views are needed first)
endif
export PARTITION_WIDTH := $(word 1,$(PARTITION_SIZE))
export PARTITION_HEIGHT := $(word 2,$(PARTITION_SIZE))
export EAST_X := $(shell awk 'BEGIN {x = 0.432 * int(($(PARTITION_WIDTH) + $(CHANNEL_WIDTH)) / 0.432 + 0.999); printf "%.3f", x}')
export NORTH_Y := $(shell awk 'BEGIN {y = 0.27 * int(($(PARTITION_HEIGHT) + $(SPINE_HEIGHT)) / 0.27 + 0.999); printf "%.3f", y}')
export DIE_AREA := 0 0 $(shell awk 'BEGIN {printf "%.3f %.3f", $(EAST_X) + $(PARTITION_WIDTH), $(NORTH_Y) + $(PARTITION_HEIGHT)}')
export CORE_AREA = $(DIE_AREA)

# macros
# The row halo fills the channel, so no cell lands between partitions.
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# power grid
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
