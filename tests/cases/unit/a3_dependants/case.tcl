# Heavy fanout net whose loads all fail hold

set design a3_dependants
set default_wire_cap 0.3
set wire_cap {n_fan 2.0}
set clock_nets {clk}

# Capture every load late so that each fails hold at the fast corner by
# more than a load-splitting buffer gives.
proc constraints {mode corner} {
    create_clock -name clk -period 400 [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency 130.7 [get_pins ff_l*/CLK]
}
