# Two failing endpoints that share the weak driver f

set design p2_tns
set default_wire_cap 0.3
set wire_cap {n_f 1.5 n_g 1.5}
set clock_nets {clk}

# Launch ff_la late for the failure at ff_a/D. Capture ff_b late and launch
# ff_lb later still, so that ff_b/D fails through h and g/B and not through f.
proc constraints {mode corner} {
    create_clock -name clk -period 300 [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency 184.89 [get_pins ff_la/CLK]
    set_clock_latency 294.83 [get_pins ff_lb/CLK]
    set_clock_latency 90 [get_pins ff_b/CLK]
}
