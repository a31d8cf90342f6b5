# Weak SLVT NAND5 driving one far register over a long wire

set design repeat_single
set default_wire_cap 0.3
set wire_cap {n_long 8.0}
set clock_nets {clk}
set edge_columns 1

proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 180 mode2 182} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
}
