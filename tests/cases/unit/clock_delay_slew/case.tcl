# Capturing register whose only later clock is a weak delay buffer over a tight transition limit

set design clock_delay_slew
set default_wire_cap 0.3
set wire_cap {clk_leaf_l 12.0 clk_leaf_q 0.5 q_out 0.0 q_q1 0.0}
set clock_nets {clkd clkq clk_leaf_l clk_leaf_q}

proc constraints {mode corner} {
    set period [dict get {func 158 mode2 159} $mode]
    create_clock -name clkd -period $period [get_ports clkd]
    create_clock -name clkq -period $period [get_ports clkq]
    set_propagated_clock [get_clocks {clkd clkq}]
    set_input_transition 10 [get_ports {clkd clkq}]
    set_max_transition 16 [get_clocks clkq]
}
