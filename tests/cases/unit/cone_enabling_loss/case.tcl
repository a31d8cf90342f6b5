# Two RVT branches into one endpoint, one of them behind a shared SLVT driver

set design cone_enabling_loss
set default_wire_cap 0.3
set clock_nets {clk}

# Load p2 so that branch p reaches g 0.06 ps after branch r (OpenSTA). The
# setup phase then takes one swap on p, and the cone pass starts with p ahead.
set wire_cap {p2 3.335}

# Capture ff_x 100 ps early at the slow corner. Its short path from d then
# fails setup, though by less than ff_e/D, and no move can speed it.
proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 150 mode2 152} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency [dict get {slow -100 fast 0} $corner] [get_pins ff_x/CLK]
}
