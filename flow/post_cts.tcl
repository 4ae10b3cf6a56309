# port budgets count from the clock arrival on the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FCIP_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
