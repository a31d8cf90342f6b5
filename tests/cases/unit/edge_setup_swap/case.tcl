# Capture register whose worst data edge is rising

set design edge_setup_swap
set default_wire_cap 0.3
set wire_cap {n4 2.0}
set clock_nets {clk}
set edge_columns 1

proc constraints {mode corner} {
    set period [dict get {func 108 mode2 109} $mode]
    create_clock -name clk -period $period [get_ports clk]
    set_clock_transition 40 [get_clocks clk]
}
