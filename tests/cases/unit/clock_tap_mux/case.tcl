# Late leaf clocks on either side of a clock mux

set design clock_tap_mux
set default_wire_cap 0.3
set wire_cap {clk_leaf_x 12.0 clk_leaf_m 12.0 clk_phy_in 2.0 clk_mux 2.0 clk_t2 2.0 clk_leaf_b 1.0}
set clock_nets {clk clk_phy clk_phy_in clk_mux clk_t2 clk_leaf_x clk_leaf_m clk_leaf_b}

# The mux passes clk_phy in func and clk in the second mode.
proc constraints {mode corner} {
    set period [dict get {func 169 mode2 170} $mode]
    create_clock -name clk -period $period [get_ports clk]
    create_clock -name clk_phy -period $period [get_ports clk_phy]
    set_propagated_clock [get_clocks {clk clk_phy}]
    set_input_transition 10 [get_ports {clk clk_phy}]
    set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports sel]
    set_case_analysis [expr {$mode eq "func" ? 1 : 0}] [get_ports sel_n]
}
