# gcd functional mode

current_design gcd

# core clock
set period 700
create_clock -name core_clock -period $period [get_ports clk]
set_clock_uncertainty -setup 10 [get_clocks core_clock]
set_clock_uncertainty -hold 5 [get_clocks core_clock]

# ports
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_input_delay -max [expr {0.2 * $period}] -clock core_clock $inputs
set_input_delay -min 10 -clock core_clock $inputs
set_output_delay -max [expr {0.2 * $period}] -clock core_clock [all_outputs]
set_output_delay -min 0 -clock core_clock [all_outputs]
set_load 2 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
