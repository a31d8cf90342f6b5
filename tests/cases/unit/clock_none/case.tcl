# Port-to-port path timed against a virtual clock

set design clock_none
set default_wire_cap 0.3

proc constraints {mode corner} {
    create_clock -name vclk -period [dict get {func 100 mode2 101} $mode]
    set_input_delay 20 -clock vclk [get_ports d_in]
    set_output_delay 20 -clock vclk [get_ports q_out]
}
