# Setup paths through dont-touch buffers

set design dont_touch
set default_wire_cap 0.3
set clock_nets {clk}
set dont_touch_nets {q_l1 n_dt q_l2 n_dt2}

# Launch ff_l1 and ff_l2 late for their setup failures.
proc constraints {mode corner} {
    create_clock -name clk -period 300 [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency 192.15 [get_pins ff_l1/CLK]
    set_clock_latency 219.28 [get_pins ff_l2/CLK]
}
