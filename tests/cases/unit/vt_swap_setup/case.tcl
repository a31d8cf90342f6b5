# Setup path of RVT cells with no free sites near it

set design vt_swap_setup
set default_wire_cap 0.3
set wire_cap {n1 1.5 n2 1.5 n3 1.0}
set clock_nets {clk}

proc constraints {mode corner} {
    set period [dict get {func 180 mode2 182} $mode]
    create_clock -name clk -period $period [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
}
