# Setup swap on a cell that also feeds a slow-corner hold endpoint

set design slow_hold_fast
set default_wire_cap 0.3
set wire_cap {n_s 1.0}
set clock_nets {clk}
set edge_columns 1

# Capture ff_h late at the slow corner only, so that its slow-corner hold
# starts at 13 ps while its fast-corner hold has room. The NAND3xp33 of s
# loses more than three times as much hold at the slow corner as at the fast
# one when it is swapped toward SLVT (OpenSTA), so the fast-corner bound of
# the slow-corner hold rule can pass a swap that the slow figure fails.
proc constraints {mode corner} {
    create_clock -name clk -period 90 [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency [dict get {slow 90.09 fast 0} $corner] [get_pins ff_h/CLK]
}
