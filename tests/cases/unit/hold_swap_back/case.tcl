# Short SLVT path with a hold violation and setup room

set design hold_swap_back
set default_wire_cap 0.3
set clock_nets {clk}

proc constraints {mode corner} {
    create_clock -name clk -period 136 [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency [dict get {slow 36 fast 36} $corner] [get_pins ff_d/CLK]
}
