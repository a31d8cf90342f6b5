# Timing repair after the clock tree

# Tie the PHY clock mux's core_clk input back to the core clock's root net
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_phy_clock_mux.u_mux [$inst getName]]} {
        [$inst findITerm B1] connect [[ord::get_db_block] findNet $::memctl_mux_clock]
        puts "post_cts: [$inst getName]/B1 tied to $::memctl_mux_clock"
    }
}

# Clock the later stages of each synchronizer from its first stage's net
source [file join [file dirname [info script]] sync_clock.tcl]

# Estimate the tree's wires on M5 first: the SDC picks each port budget's
# reference register by its clock arrival, so it must see those wires.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Read the SDC again, so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(MEMCTL_SDC)

# Repair setup and legalize. The hold repair runs from this stage's
# database in a stage of its own (tree_hold.tcl), so that a stopped flow
# keeps the long setup repair.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
