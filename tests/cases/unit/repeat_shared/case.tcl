# SLVT inverter on a long shared net, with its critical register alone on the far left

set design repeat_shared
set default_wire_cap 0.3
set wire_cap {n_shared 15.0}
set clock_nets {clk}
set edge_columns 1

proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 170 mode2 172} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency -80 [get_pins ff_p/CLK]
}
