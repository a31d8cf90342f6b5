# Endpoint with a long RVT setup path and a short hold path that join at M

set design a1_shared_endpoint
set default_wire_cap 0.5
set clock_nets {clk}

# Launch the long path late and capture late so that ff_e/D fails setup at
# the slow corner through g1 to g3 and hold at the fast corner through s1.
proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 300 mode2 302} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency 192 [get_pins ff_l1/CLK]
    set_clock_latency 37.5 [get_pins ff_e/CLK]
}
