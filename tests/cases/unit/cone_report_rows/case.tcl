# Two RVT branches into one endpoint, one behind a buffer that also feeds a hold endpoint

set design cone_report_rows
set default_wire_cap 0.3
set clock_nets {clk}

# Load p2 so that branch r reaches g 0.37 ps after branch p (OpenSTA). The
# setup phase then takes one swap on r, and the cone pass starts with p behind.
set wire_cap {p2 1.27}

# Capture ff_h 16 ps late at the fast corner, so that its short path from u
# starts 8 ps above the hold guard.
proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 150 mode2 152} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency [dict get {slow 30 fast 16} $corner] [get_pins ff_h/CLK]
}
