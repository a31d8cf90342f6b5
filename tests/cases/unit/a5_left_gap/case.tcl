# Launch register on a long wire with a free site on its left only

set design a5_left_gap
set default_wire_cap 0.3
set wire_cap {q_p 12.0}
set clock_nets {clk}

proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 120 mode2 121} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
}
