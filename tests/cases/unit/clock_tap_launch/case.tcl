# Late leaf clock on the launching register of a failing path

set design clock_tap_launch
set default_wire_cap 0.3
set wire_cap {clk_leaf_a 12.0 clk_t1 2.0 clk_t2 2.0 clk_leaf_b 1.0}
set clock_nets {clk clk_t1 clk_t2 clk_leaf_a clk_leaf_b}

proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 169 mode2 170} $mode] [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set_input_transition 10 [get_ports clk]
}
