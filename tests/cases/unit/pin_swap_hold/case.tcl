# Late signal on the slowest input of an SLVT OR5, with a short path on its net

set design pin_swap_hold
set default_wire_cap 0.3
set clock_nets {clk}
set edge_columns 1

# Launch ff_l late for the setup failure at ff_q/D, and ff_s early so that
# its short path through m and g/E has little hold slack.
proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 170 mode2 170.2} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency 40 [get_pins ff_l/CLK]
    set_clock_latency -47 [get_pins ff_s/CLK]
}
