# clock tree
# The obstruction-aware builder routes the trunk around the partitions and
# ends up 200 ps apart between leaves of the spine. Without it the spread
# is about 30 ps. Buffers that land on a macro are moved by legalization.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list {$(CTS_BUF_LIST)}

# The partitions' clock buffers stand this far from the partition edge, just
# outside its placement halo.
export PARTITION_CLOCK_CLEARANCE = 2.7

# Hold repair takes about one buffer a scan hop and two on each input port,
# over the 20 % of the instance count that the resizer allows by default.
export HOLD_BUFFER_PERCENT = 40
