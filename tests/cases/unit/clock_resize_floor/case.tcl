# Leaf clock buffer whose faster variant would take a capturing sink below its floor

set design clock_resize_floor
set default_wire_cap 0.3
set wire_cap {clk_leaf_r 12.0 clk_t2 2.0 clk_leaf_b 1.0}
set clock_nets {clk clkq clk_t2 clk_leaf_r clk_leaf_b}

# Clock the capturing registers from a tree of their own, so that no tap
# between the launching and capturing leaves is in the same tree.
proc constraints {mode corner} {
    set period [dict get {func 162 mode2 163} $mode]
    create_clock -name clk -period $period [get_ports clk]
    create_clock -name clkq -period $period [get_ports clkq]
    set_propagated_clock [get_clocks {clk clkq}]
    set_input_transition 10 [get_ports {clk clkq}]
}
