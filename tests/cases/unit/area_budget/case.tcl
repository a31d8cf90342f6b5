# Four hold violations and an area budget for one delay cell

set design area_budget
set default_wire_cap 0.3
set clock_nets {clk}

proc constraints {mode corner} {
    create_clock -name clk -period 300 [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_latency 38 [get_pins ff_i*/CLK]
}
