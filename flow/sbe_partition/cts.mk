# clock tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
# Clusters of 40 um spanned the SRAM pair in the middle, which left leaves
# of 111 ps slew at TT against the limit of 60 ps.
export CTS_CLUSTER_DIAMETER = 20
