# Weak SLVT AND gate on a long wire, with one input on a dont-touch net and free sites on its left only

set design held_left_room
set default_wire_cap 0.3
set wire_cap {n8 20.0}
set clock_nets {clk}
set dont_touch_nets {enable_hold}

proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 107 mode2 109} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
}
