# Hold endpoint whose fast and slow corners bind on different paths

set design slow_hold_binding
set default_wire_cap 0.3
set clock_nets {clk}
set edge_columns 1

# Clock ff_h and ff_f late at the slow corner only. The slow hold of ff_h/D
# is then set by the long path through s at 2.98 ps, and its fast hold by
# the short path from ff_f (OpenSTA).
proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 110 mode2 112} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency [dict get {slow 103 fast 0} $corner] [get_pins ff_h/CLK]
    set_clock_latency [dict get {slow 120 fast 0} $corner] [get_pins ff_f/CLK]
}
