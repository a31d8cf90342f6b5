# Endpoint whose side input carries only a path of a faster clock

set design two_clock_side
set default_wire_cap 0.3
set clock_nets {clka clkb}
set edge_columns 1

proc constraints {mode corner} {
    set period [dict get {func 230 mode2 232} $mode]
    create_clock -name clka -period $period [get_ports clka]
    create_clock -name clkb -period [expr {$period / 2.0}] [get_ports clkb]
    set_clock_transition 20 [get_clocks {clka clkb}]
}
