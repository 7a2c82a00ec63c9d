# CONSTRAINTS AFTER THE TREE
# The port delays follow the tree's mean arrival at the port registers, so
# the SDC is read again with the tree built. The sign-off modes hold
# scan_en and test_mode constant. Here they are left free, so that repair
# covers both inputs of every scan flop and reset bypass, and the paths
# from the two pins themselves, which no mode times, are cut.
set ::clock_tree_built 1
source $::env(TMON_FLOW_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# REPAIR
# Setup and hold at both corners together.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
