# Weak SLVT NAND5 driving one far register over a long resistive wire

set design repeat_arrival_bound
set default_wire_cap 0.3
set wire_cap {n_long 8.0}
# The resistance is that of 43 um at the M1 figure of layers.tsv. OpenSTA times
# the net as a lumped load, so its real delay is zero.
set wire_res {n_long 3.0}
set clock_nets {clk}
set edge_columns 1

# Capture ff_dst late to bring its fast hold slack down toward the guard.
proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 162 mode2 164} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency 18 [get_pins ff_dst/CLK]
}
