# The floorplan step sizes cells before anything else sets the cells that
# must not be used.
set_dont_use $::env(DONT_USE_CELLS)
