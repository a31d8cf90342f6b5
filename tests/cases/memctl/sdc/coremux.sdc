# memctl constraints, mode coremux (ps, fF)

set core_period 1000
set reg_period 2000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

# Mode select
# Hold the PHY clock mux on core_clk, which clocks the PHY side in this mode.
set_case_analysis 1 [get_ports phy_clk_sel]
# Name the core clock behind the mux, so that the DFI budgets count from the
# PHY side's own registers. It stays synchronous to core_clk.
create_generated_clock -name phy_side_clk -combinational -source [get_ports core_clk] \
    [get_pins *u_phy_clock_mux.u_mux/Y]

# Clock uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Widen the derate on the SRAMs, because their one Liberty view is typical and serves both corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Host ports
set host_inputs [get_ports host_* -filter "direction == input"]
set host_outputs [get_ports host_* -filter "direction == output"]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max [expr {0.3 * $core_period}] $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# DFI ports
set dfi_inputs [get_ports dfi_* -filter "direction == input"]
set dfi_outputs [get_ports dfi_* -filter "direction == output"]
set phy_outside [at_mean_arrival phy_side_clk]
set_input_delay {*}$phy_outside -max [expr {0.3 * $core_period}] $dfi_inputs
set_input_delay {*}$phy_outside -min 0 $dfi_inputs
set_output_delay {*}$phy_outside -max [expr {0.3 * $core_period}] $dfi_outputs
set_output_delay {*}$phy_outside -min 0 $dfi_outputs

# Register bus ports
set reg_inputs [get_ports reg_p* -filter "direction == input"]
set reg_outputs [get_ports reg_p* -filter "direction == output"]
set reg_outside [at_mean_arrival reg_clk]
set_input_delay {*}$reg_outside -max [expr {0.3 * $reg_period}] $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max [expr {0.3 * $reg_period}] $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Resets
# The reset inputs are asynchronous and each is released through a
# synchronizer, so bound them to one core period and drop their hold check.
set reset_inputs [get_ports {core_rst_n phy_rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings
# Every path between the register bus and the other domains ends in a
# synchronizer or in a handshake register that is held steady while it is
# read, so bound each to one period of the receiving clock and drop its hold
# check. The core and the PHY side share core_clk here and are timed as one
# synchronous domain.
foreach {from to bound} [list \
        reg_clk core_clk $core_period \
        core_clk reg_clk $reg_period \
        reg_clk phy_side_clk $core_period \
        phy_side_clk reg_clk $reg_period] {
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Every crossing between the core and the PHY side ends in the first stage of
# a synchronizer or at the reset pins of a pulse catcher, which take their
# input at any time. A sample inside the hold window can only leave that
# first stage metastable, and the stage after it resolves it, as in func
# where the two clocks are unrelated. So drop their hold check here too.
set_false_path -hold -to [get_pins {*sync_ff1*/D *u_far_catch.*/RESETN}]

# Dont-touch
# Keep the synchronizer flops (not the tie cells named after them), the
# connections between their stages and the PHY clock mux exactly as built. A
# stage's inverted output reaches the next stage through an inverter, which is
# kept with its net, because the resizer cannot buffer in front of a
# dont-touch flop and its hold repair stops there (RSZ-3009). Mark them once
# the clock tree is built, because before it the resizer must buffer the
# reset nets that reach them (RSZ-3006) and the tree builder must reconnect
# their clock pins (ODB-0370).
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_dont_touch [get_cells *sync_ff* -filter "ref_name =~ DFF*"]
    foreach stage [get_cells {*sync_ff1* *ptr_sync.sync_ff2*} -filter "ref_name =~ DFF*"] {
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
    set clock_mux_cells [get_cells {*u_phy_clock_mux.u_mux *u_phy_clock_mux.u_select_inv}]
    set_dont_touch $clock_mux_cells
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $clock_mux_cells]]
}
