# SLVT BUFx6f on a medium wire with room on its right for BUFx8 and BUFx10

set design slower_upsize
set default_wire_cap 0.3
set wire_cap {n_buf 13.9}
set clock_nets {clk}
set edge_columns 1

# Launch ff_src late so that the side registers fail worse than ff_dst/D.
proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 82.5 mode2 83.5} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency 40 [get_pins {ff_src/CLK ff_dst/CLK}]
}
