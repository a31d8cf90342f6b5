# One RVT BUFx4f driving 48 register inputs over 40 x 40 um

set design electrical_cluster
set default_wire_cap 0.3
set clock_nets {clk}

# Give n_big the spanning-tree estimate that the test gives every net a plan
# edits, so that the start and the planned netlist are timed alike.
set wire_cap {n_big 50.0}

proc constraints {mode corner} {
    create_clock -name clk -period 400 [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_max_capacitance 20 [current_design]
    set_max_transition 160 [current_design]
}
