# Shared gate whose side input lies on a worse endpoint's paths

set design arrival_side_gain
set default_wire_cap 0.3
set clock_nets {clk}
set edge_columns 1

proc constraints {mode corner} {
    set period [dict get {func 205 mode2 206} $mode]
    create_clock -name clk -period $period [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
}
