# Parallel branches where only two cells of the hold path can be swapped

set design cone_hold_pair
set default_wire_cap 0.3
set clock_nets {clk}

# Heavy loads on the middle nets make each swap on the hold path of ff_h
# cost 2 to 4 ps of fast-corner hold. The extra load on na4 puts the A
# branch 0.03 ps behind the B branch at g, so the listed path takes A.
set wire_cap {na2 10.0 na3 10.0 nb2 10.0 nb3 10.0 na4 0.56 nb4 0.3}

# Capture ff_h late at the fast corner, so that its fast hold starts at
# 9 ps and the hold guard leaves it 4 ps. Both side registers are captured
# 60 ps late at the slow corner to keep their setup room.
proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 150 mode2 152} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency [dict get {slow 60 fast 40} $corner] [get_pins ff_x/CLK]
    set_clock_latency [dict get {slow 60 fast 63.41} $corner] [get_pins ff_h/CLK]
}
