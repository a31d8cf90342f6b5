# Input port sel on the A1 inputs of 48 AO21 gates, timed from an input delay

set design port_driver_split
set default_wire_cap 0.3
set clock_nets {clk}
set port_xy {sel {0.000 19.575}}

# Give sel the spanning-tree estimate that the test gives every net a plan
# edits, so that the start and the planned netlist are timed alike.
set wire_cap {sel 50.5}

# The period covers the slow rise of sel through the weak driving cell, so
# the plan has no setup work.
proc constraints {mode corner} {
    create_clock -name clk -period 1200 [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_driving_cell -lib_cell HB1xp67_ASAP7_75t_R -pin Y [get_ports sel]
    set_input_delay 20 -clock clk [get_ports sel]
    set_max_transition 100 [current_design]
}
