# Setup and hold moves bounded by slow-corner hold and fast-corner setup

set design p3_other_checks
set default_wire_cap 0.3
set clock_nets {clk clk5}

# Capture ff_e4 late at the slow corner only, so that its slow-corner hold
# is just above zero while its fast-corner hold has room, as on a path from
# a single-view macro. The period of clk5 is far shorter at the fast corner,
# because a single path only fails hold with almost no setup room when its
# check window is that narrow. ff_e5 keeps its slow-corner setup room.
proc constraints {mode corner} {
    create_clock -name clk -period 300 [get_ports clk]
    create_clock -name clk5 -period [dict get {slow 300 fast 17.36} $corner] [get_ports clk5]
    set_clock_transition 20 [get_clocks {clk clk5}]
    set_clock_latency 209.34 [get_pins ff_l3/CLK]
    set_clock_latency [dict get {slow 266 fast 181} $corner] [get_pins ff_e4/CLK]
    set_clock_latency 18.27 [get_pins ff_e5/CLK]
}
