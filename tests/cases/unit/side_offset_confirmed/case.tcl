# Side branch just behind the critical one at an OR3

set design side_offset_confirmed
set default_wire_cap 0.3
set clock_nets {clk}
set edge_columns 1

# Launch ff_s late so that its way into g/Y trails the critical way from u_c
# by about 2 ps, and ff_l later still so that it sets ff_w/D through k.
proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 100 mode2 100.2} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency 9.5 [get_pins ff_s/CLK]
    set_clock_latency 62 [get_pins ff_l/CLK]
}
