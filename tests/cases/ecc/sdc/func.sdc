# ECC block constraints, mode func (ps, fF)

set clk_period 530

# Clock
create_clock -name clk -period $clk_period [get_ports clk]

# Mode select
# Hold the bypass select low, so that every word is encoded, checked and
# corrected.
set_case_analysis 0 [get_ports bypass]

# Clock uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Host ports
set host_inputs [get_ports host_* -filter "direction == input"]
set host_outputs [get_ports host_* -filter "direction == output"]
set_input_delay {*}$outside -max [expr {0.3 * $clk_period}] $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max [expr {0.3 * $clk_period}] $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# Memory ports
set memory_inputs [get_ports mem_* -filter "direction == input"]
set memory_outputs [get_ports mem_* -filter "direction == output"]
set_input_delay {*}$outside -max [expr {0.3 * $clk_period}] $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max [expr {0.3 * $clk_period}] $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# Scrubber settings and status
set status_inputs [get_ports scrub_* -filter "direction == input"]
set status_outputs [get_ports {scrub_* corrected_count* uncorrectable_count*} -filter "direction == output"]
set_input_delay {*}$outside -max [expr {0.3 * $clk_period}] $status_inputs
set_input_delay {*}$outside -min 0 $status_inputs
set_output_delay {*}$outside -max [expr {0.3 * $clk_period}] $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Reset
# The reset input is asynchronous and is released through a synchronizer,
# so bound it to one period and drop its hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Dont-touch
# Keep the reset synchronizer's flops (not the tie cells named after them)
# and the connection between its stages exactly as built. Synthesis names the
# second flop after the module's output, so both are found by instance. The
# first stage's inverted output reaches the second through an inverter, which
# is kept with its net, because the resizer cannot buffer in front of a
# dont-touch flop and its hold repair stops there (RSZ-3009). Mark them once
# the clock tree is built, because before it the resizer must buffer the
# reset net that reaches them and the tree builder must reconnect their clock
# pins.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_dont_touch [get_cells *u_reset_sync.* -filter "ref_name =~ DFF*"]
    foreach stage [get_cells *sync_ff1* -filter "ref_name =~ DFF*"] {
        set between [get_nets -of_objects [get_pins -of_objects $stage -filter "direction == output"]]
        set_dont_touch $between
        foreach load [get_pins -of_objects $between -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {![string match DFF* [get_property $cell ref_name]]} {
                set_dont_touch $cell
                set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
}
