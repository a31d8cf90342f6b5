# Register output with a heavy fanout net over its slew and capacitance limits

set design load_split_slew
set default_wire_cap 0.3
set wire_cap {n_fan 2.0}
set clock_nets {clk}

proc constraints {mode corner} {
    create_clock -name clk -period 400 [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
}
