# The single-load and shared shapes of the long-wire cases on short wires

set design repeat_short
set default_wire_cap 0.3
set wire_cap {n_a 2.9 n_b 2.9}
set clock_nets {clk}
set edge_columns 1

proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 120 mode2 122} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency -40 [get_pins ff_hb/CLK]
}
