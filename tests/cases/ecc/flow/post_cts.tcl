# Timing repair after the clock tree

# Estimate the tree's wires on M5 first: the SDC picks each port budget's
# reference register by its clock arrival, so it must see those wires.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Read the SDC again, so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(ECC_SDC)

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
