# gcd hold-setup conflict case, turbo mode

current_design gcd

# core clock
# Run at 695 ps. At the slow corner of the start, b_reg bit 11 then has the
# least setup room of any register, 5.5 ps in OpenSTA.
set period 695
create_clock -name core_clock -period $period [get_ports clk]
set_clock_uncertainty -setup 10 [get_clocks core_clock]
set_clock_uncertainty -hold 5 [get_clocks core_clock]

# Hold reset inactive. The turbo clock is only switched in once reset has
# been released, so reset paths are timed in the functional mode alone.
set_case_analysis 0 [get_ports reset]

# request and control inputs
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_input_delay -max [expr {0.2 * $period}] -clock core_clock $inputs
set_input_delay -min 10 -clock core_clock $inputs

# response outputs
set_output_delay -max 0 -clock core_clock [all_outputs]
set_output_delay -min 0 -clock core_clock [all_outputs]
set_load 2 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
