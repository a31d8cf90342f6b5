# SLVT driver of eight critical loads with no room to grow

set design clone_setup
set default_wire_cap 0.3
set wire_cap {n_c 8.0}
set clock_nets {clk}

proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 124 mode2 125} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
}
