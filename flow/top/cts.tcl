# Top after the clock tree

# Read the constraints again, so that the port delays count from the mean
# clock arrival at the registers of the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# After the tree the constraints still hold the late targets of the port
# registers behind a clock gate, as latency on the gate's clock pin, where
# they stand as ideal latency for every register behind it. Take every pin
# latency off, so that repair and the saved constraints see the built tree.
set gated [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input"]
unset_clock_latency [concat $gated [all_registers -clock_pins]]
estimate_parasitics -placement

# Move port registers that the tree clocked far from the mean arrival onto a
# nearby leaf of the same branch
source $::env(TOP_FLOW_DIR)/port_clocks.tcl

# Clock the lockup latches into the partitions early, beside their pins
source $::env(TOP_FLOW_DIR)/lockup_clocks.tcl

# Clock the distribution's scale registers late, for their long input paths
source $::env(TOP_FLOW_DIR)/useful_skew.tcl

# Delay the top groups' shift slots, whose trees are shallower than the
# partitions'
source $::env(TOP_FLOW_DIR)/shift_balance.tcl

# Split the tree's nets that the moves took over the slew aim
source $::env(TOP_FLOW_DIR)/clock_leaves.tcl

# Repair setup and hold against them, then legalise, and split the nets
# that the legalisation stretched
repair_timing_helper
detailed_placement
source $::env(TOP_FLOW_DIR)/clock_leaves.tcl
check_placement -verbose
