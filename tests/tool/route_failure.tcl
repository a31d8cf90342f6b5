# Route failure: a change whose cell is walled in is withdrawn

source [file join [file dirname [info script]] common.tcl]
set out [file join $::env(TOOL_TEST_OUT) failure]
set changes [file join $root tests cases gcd_changes basic.tcl]
file mkdir $out

set block [eco::load_block [eco::read_block $::env(TOOL_TEST_BLOCK)]]
set block_db [ord::get_db_block]
set result [eco::apply_changes $changes]
set accepted [file join $out accepted.tcl]
eco::filter_changes $changes $accepted [dict keys [dict get $result withdrawn]]

# wall the cell of change 6 in with special metal on M2 and M3
puts "test: walled cell"
set box [[$block_db findInst eco_r1_c6] getBBox]
set wall [odb::dbNet_create $block_db test_wall]
$wall setSpecial
$wall setSigType GROUND
set swire [odb::dbSWire_create $wall ROUTED]
foreach layer {M2 M3} {
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] [expr {[$box xMin] + 20}] [$box yMin] \
        [expr {[$box xMax] - 20}] [$box yMax] STRIPE
}
set routed [eco::route_edited $block [file join $out route] $accepted]
puts "withdrawn: [dict get $routed withdrawn], attempts [dict get $routed attempts]"
check failure_withdraws_walled {[dict exists [dict get $routed withdrawn] 6]} [dict get $routed withdrawn]
check failure_keeps_others {![dict exists [dict get $routed withdrawn] 1] && ![dict exists [dict get $routed withdrawn] 2]}
check failure_cell_removed {[$block_db findInst eco_r1_c6] eq "NULL"}
set list [eco::read_changes [file join $out route changes.tcl]]
check failure_list_reduced {[lmap change $list {dict get $change number}] eq {1 2 3}}

# the nets of the withdrawn change have their input wiring again
set routed_def [file join $out route gcd.def]
write_def $routed_def
set start [net_routes [dict get $block def]]
set after [net_routes $routed_def]
check failure_input_wiring_restored {[dict get $after net35] eq [dict get $start net35]}
finish
