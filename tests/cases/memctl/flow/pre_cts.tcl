# Clock tree preparation

# Estimate clock wires on M5, which has about a third of the platform's
# default clock resistance
set_wire_rc -clock -layer M5

# Take the PHY clock mux's core_clk input off the tree. The tree builder
# treats that pin as a macro sink and strings delay buffers in front of it,
# which clocked the PHY side about 240 ps after the core in coremux.
# post_cts.tcl ties the pin back to the core clock's root net.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_phy_clock_mux.u_mux [$inst getName]]} {
        set pin [$inst findITerm B1]
        set ::memctl_mux_clock [[$pin getNet] getName]
        $pin disconnect
        puts "pre_cts: [$inst getName]/B1 taken off $::memctl_mux_clock"
    }
}
if {![info exists ::memctl_mux_clock]} { error "pre_cts: no PHY clock mux found" }
