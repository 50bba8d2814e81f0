FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = asap7

# libraries and corners
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# Yosys's own parser rejects a unary operator ahead of a size cast, as in
# ~33'(x), which SystemVerilog allows.
export SYNTH_HDL_FRONTEND = slang
# Logic is mapped once, by the flow's abc with its speed script.
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_COMMON)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_COMMON)/pin_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/report.tcl

# clock tree
# Timing is repaired in the post-tree hook, once the port budgets have been
# read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_COMMON)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/cts_post.tcl
export HOLD_SLACK_MARGIN = 12
# Scan hops within one clock leaf lose little more than the data wire's
# estimate to routing, at most 6.9 ps near the limit in the partition and
# 5.9 ps in the top, and are repaired to this margin alone (hold_hops.tcl).
export LEAF_HOP_HOLD_MARGIN = 7
export CTS_HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 5

# finishing
export GDS_ALLOW_EMPTY = fake.*
