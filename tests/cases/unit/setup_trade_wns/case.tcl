# Upsizing a driver would take a shared net's endpoint below the starting WNS

set design setup_trade_wns
set default_wire_cap 0.3
set wire_cap {n_x 6.0}
set clock_nets {clk}

# Same netlist as setup_trade. Capture ff_a1 to ff_a3 later at the slow
# corner, so that they are the worst of each mode at -3 ps and ff_b starts
# at -2.5 ps.
proc constraints {mode corner} {
    create_clock -name clk -period 85.1 [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency [dict get {slow 27.44 fast 11.5} $corner] [get_pins {ff_a1/CLK ff_a2/CLK ff_a3/CLK}]
}
