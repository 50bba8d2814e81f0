# Scan shift differs from the functional mode in its periods, its port
# budgets and its case analysis, which the functional file selects by this
# variable.
set sdc_mode shift
source constraints/sbe_engine.func.sdc
