# Top after the clock tree

# Read the constraints again, so that the port delays count from the mean
# clock arrival at the registers of the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold against them, then legalise
repair_timing_helper
detailed_placement
check_placement -verbose
