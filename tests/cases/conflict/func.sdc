# gcd hold-setup conflict case, functional mode

current_design gcd

# core clock
# Run at 750 ps, which leaves every register at least 60 ps of setup room at
# the slow corner of the start.
set period 750
create_clock -name core_clock -period $period [get_ports clk]
set_clock_uncertainty -setup 10 [get_clocks core_clock]
set_clock_uncertainty -hold 5 [get_clocks core_clock]

# request and control inputs
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_input_delay -max [expr {0.2 * $period}] -clock core_clock $inputs
set_input_delay -min 10 -clock core_clock $inputs
# In this mode the requester launches req_msg[11] from a register whose clock
# runs ahead of the block's, so the bit can change 5 ps before the edge. It
# reaches b_reg bit 11 alone, which then misses hold at the fast corner.
set_input_delay -min -5 -clock core_clock [get_ports {req_msg[11]}]

# response outputs
# The requester captures the response in a register at its boundary, so the
# block has the whole cycle for it.
set_output_delay -max 0 -clock core_clock [all_outputs]
set_output_delay -min 0 -clock core_clock [all_outputs]
set_load 2 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
