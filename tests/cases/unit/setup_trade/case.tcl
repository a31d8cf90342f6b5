# Upsizing a driver helps its endpoints and slows a shared net

set design setup_trade
set default_wire_cap 0.3
set wire_cap {n_x 6.0}
set clock_nets {clk}

# Every cell is SLVT and the only free site lies on the right of x, so the
# one setup move is x from INVx1 to INVx2. Its larger input load slows y,
# which also drives the path to ff_b.
proc constraints {mode corner} {
    create_clock -name clk -period 88.6 [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency 11.5 [get_pins {ff_a1/CLK ff_a2/CLK ff_a3/CLK}]
}
