# One RVT BUFx4f driving 48 register inputs over a resistive net

set design split_kept_wire
set default_wire_cap 0.3
set clock_nets {clk}

# Write the arrival columns, because they bound the old wire delay of a
# load that stays on n_big. The lumped wire of the harness has no delay.
set edge_columns 1

# Give n_big the spanning-tree estimate of the re-time, as in
# electrical_cluster, and the resistance of a long route.
set wire_cap {n_big 50.0}
set wire_res {n_big 5.0}

# Clock the registers late so that their hold keeps about 30 ps above the
# 5 ps guard at the fast corner and 34 ps at the slow one.
proc constraints {mode corner} {
    create_clock -name clk -period 400 [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_max_capacitance 20 [current_design]
    set_max_transition 160 [current_design]
    set_clock_latency [dict get {slow 90 fast 30.4} $corner] [get_pins ff_k*/CLK]
}
