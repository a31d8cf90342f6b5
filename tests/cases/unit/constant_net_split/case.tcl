# Input port sel held at 0 on the A1 inputs of 48 AO21 gates

set design constant_net_split
set default_wire_cap 0.3
set clock_nets {clk}
set port_xy {sel {0.000 19.575}}

# Give sel the spanning-tree estimate that the test gives every net a plan
# edits, so that the start and the planned netlist are timed alike.
set wire_cap {sel 50.5}

# The hold uncertainty leaves every register about 9 ps of fast hold and
# 4 ps of slow hold, so a hold loss charged through sel refuses the split.
proc constraints {mode corner} {
    create_clock -name clk -period 1200 [get_ports clk]
    set_clock_transition 20 [get_clocks clk]
    set_clock_uncertainty -hold [dict get {slow 54 fast 21.5} $corner] [get_clocks clk]
    set_driving_cell -lib_cell HB1xp67_ASAP7_75t_R -pin Y [get_ports sel]
    set_case_analysis 0 [get_ports sel]
    set_max_transition 100 [current_design]
}
