# Two failing endpoints that share the weak driver f

set design p2_tns
set default_wire_cap 0.3
set wire_cap {n_f 0.5 n_g 1.0}
set clock_nets {clk}

# Launch ff_la late so that ff_a/D fails by more than every swap and resize
# on its path can recover. Capture ff_b late and launch ff_lb later still,
# so that ff_b/D fails through h and g/B and not through f. ff_en only
# keeps f/B timed, with room for setup and hold.
proc constraints {mode corner} {
    create_clock -name clk -period 300 [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency 195.6 [get_pins ff_la/CLK]
    set_clock_latency 130 [get_pins ff_en/CLK]
    set_clock_latency 317.5 [get_pins ff_lb/CLK]
    set_clock_latency 100 [get_pins ff_b/CLK]
}
