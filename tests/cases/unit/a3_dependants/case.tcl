# Weak driver whose fanout fails slew, with one load that also fails hold

set design a3_dependants
set default_wire_cap 0.3
set clock_nets {clk}

# Launch late so that the ff_c loads keep only a few ps of setup room, and
# capture ff_h later still so that it fails hold at the fast corner by more
# than a slew-fixing split can give it. A split speeds up every load left on
# f, so ff_h must go behind the buffer and every other load keeps hold room.
proc constraints {mode corner} {
    create_clock -name clk -period 400 [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency 87.3 [get_pins {ff_s/CLK ff_n*/CLK}]
    set_clock_latency 271 [get_pins ff_h/CLK]
}
