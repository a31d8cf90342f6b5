# Weak SLVT inverters in mirrored orientations on long wires, two with room on their right and two on their left only

set design mirrored_resize
set default_wire_cap 0.3
set wire_cap {n_1 9.0 n_2 9.0 n_3 9.0 n_4 9.0}
set clock_nets {clk}

proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 107 mode2 109} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
}
