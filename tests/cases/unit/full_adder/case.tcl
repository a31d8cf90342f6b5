# Full adder with a carry net over its limits and a separate sum net

set design full_adder
set default_wire_cap 0.3
set wire_cap {n_con 2.0}
set clock_nets {clk}

proc constraints {mode corner} {
    create_clock -name clk -period 800 [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
}
