# Clock buffer driving a long leaf net over its slew limit

set design clock_network
set default_wire_cap 0.3
set wire_cap {clk_leaf 80.0}
set clock_nets {clk clk_leaf}

proc constraints {mode corner} {
    create_clock -name clk -period 400 [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_propagated_clock [get_clocks clk]
}
