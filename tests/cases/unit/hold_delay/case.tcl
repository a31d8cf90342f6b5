# Register to register hold violation with no gate between

set design hold_delay
set default_wire_cap 0.3
set clock_nets {clk}

proc constraints {mode corner} {
    create_clock -name clk -period 300 [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency [dict get {func 38 mode2 36} $mode] [get_pins ff_i/CLK]
}
