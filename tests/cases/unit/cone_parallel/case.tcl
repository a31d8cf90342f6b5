# Two equal RVT branches that reconverge before one endpoint

set design cone_parallel
set default_wire_cap 0.3
set clock_nets {clk}

# Load r4 more than p4, because the B arc of g is faster than its A arc.
# Both branches then reach g within 0.01 ps of each other (OpenSTA).
set wire_cap {r4 0.454}

proc constraints {mode corner} {
    create_clock -name clk -period [dict get {func 150 mode2 152} $mode] [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
}
