# Late signal on OA21 input A2, beside the faster and unlike B

set design pin_swap_unlike
set default_wire_cap 0.3
set clock_nets {clk}
set edge_columns 1

# Launch ff_l late for the setup failure at ff_q/D.
proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 150 mode2 151} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency 40 [get_pins ff_l/CLK]
}
