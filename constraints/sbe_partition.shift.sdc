# Scan shift differs from the functional mode only in its period and its case
# analysis, which the functional file selects by this variable.
set sdc_mode shift
source constraints/sbe_partition.func.sdc
