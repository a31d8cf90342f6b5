# Hold endpoints whose delay costs more than their setup room

set design a2_conflict
set default_wire_cap 0.5
set clock_nets {clk clk2}

# Capture ff_e and ff_e2 late at the fast corner for their hold violations,
# and 40 ps earlier at the slow corner so that slow-corner hold keeps room.
# Their slow-corner setup room is set by the launch latency of ff_l1 and the
# period of clk2. ff_e2 has a single path, so it has no side branch. The
# room is 35 ps, not the 45 ps of case A2 of the design review. OpenSTA on
# the platform's NLDM tables gives two BUFx2_ASAP7_75t_SL at a 1.5 fF load
# about 25 ps at the fast corner for about 41 ps at the slow one, so 45 ps
# would leave a legal insertion at the endpoint.
proc constraints {mode corner} {
    create_clock -name clk -period 300 [get_ports clk]
    create_clock -name clk2 -period 109 [get_ports clk2]
    set_clock_transition 20 [get_clocks {clk clk2}]
    set_clock_latency 159.9 [get_pins ff_l1/CLK]
    set_clock_latency [dict get {slow 7.24 fast 47.24} $corner] [get_pins ff_e/CLK]
    set_clock_latency [dict get {slow 6.13 fast 46.13} $corner] [get_pins ff_e2/CLK]
}
