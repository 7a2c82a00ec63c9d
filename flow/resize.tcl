# SCAN CHAINS
source $::env(TMON_FLOW)/scan_stitch.tcl

# SCAN AND TEST NETS
# The SDC holds scan_en and test_mode at 0, and repair leaves nets under
# case analysis alone, which left all 21,000 SE pins on one unbuffered net.
# Lifting the case for this step lets repair buffer both nets like any
# other, and the new chain nets with them. The next stage reads the SDC
# again.
unset_case_analysis [get_ports {scan_en test_mode}]
