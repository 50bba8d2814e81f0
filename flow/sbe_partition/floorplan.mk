# outline
export DIE_AREA = 0 0 142.992 129.6
export CORE_AREA = 0.216 0.27 142.776 129.33
export FLOORPLAN_UTILIZATION = 56
export FLOORPLAN_UTILIZATION_MAX = 66
export FLOORPLAN_ASPECT_RATIO = 1.0 1.3

# macros
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/floorplan.tcl
# The stock macro placer runs after the plan and finds every macro fixed. A
# halo there would put the macros on the core edge outside the core.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# power grid
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# routing
export MAX_ROUTING_LAYER = M6
