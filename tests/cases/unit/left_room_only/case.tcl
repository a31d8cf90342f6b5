# Weak SLVT driver on a long wire, abutted on its right, with free sites on its left only

set design left_room_only
set default_wire_cap 0.3
set wire_cap {n8 9.0}
set clock_nets {clk}

proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 107 mode2 109} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
}
