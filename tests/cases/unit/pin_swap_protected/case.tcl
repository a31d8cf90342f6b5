# Like pins held by dont-touch and clock nets

set design pin_swap_protected
set default_wire_cap 0.3
set clock_nets {clk}
set dont_touch_nets {q_d q_l2}
set edge_columns 1

# Launch ff_l1, ff_l2 and ff_l3 late for their setup failures.
proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 132 mode2 132.2} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency 40 [get_pins {ff_l1/CLK ff_l2/CLK ff_l3/CLK}]
}
