# Router stops (DRT-1231): the owning change is withdrawn, an untouched net released

source [file join [file dirname [info script]] common.tcl]
set out [file join $::env(TOOL_TEST_OUT) stop]
set changes [file join $root tests cases gcd_changes basic.tcl]
file mkdir $out

set block [eco::load_block [eco::read_block $::env(TOOL_TEST_BLOCK)]]
set block_db [ord::get_db_block]
set result [eco::apply_changes $changes]
set accepted [file join $out accepted.tcl]
eco::filter_changes $changes $accepted [dict keys [dict get $result withdrawn]]

# The first route of each case stops on the pin in stop_pin, as the router
# does when a pin has no access point. Later routes are real.
rename eco::run_held_route eco::real_held_route
set stops 0
proc eco::run_held_route {block dir nets bottom top {clock_bottom ""} {cells {}}} {
    global stop_pin stops
    if {$stop_pin ne ""} {
        file mkdir $dir
        eco::write_text [file join $dir route.log] "\[ERROR DRT-1231\] Pin $stop_pin does not have access point\n"
        set stop_pin ""
        incr stops
        return [dict create status failed error "detailed route: DRT-1231" markers {} opens {} release {} times {}]
    }
    return [eco::real_held_route $block $dir $nets $bottom $top $clock_bottom $cells]
}

# a stop on a pin of change 6's new cell
puts "test: stop on a changed pin"
set stop_pin eco_r1_c6/A
set routed [eco::route_edited $block [file join $out owned] $accepted]
check stop_withdraws_owner {[dict keys [dict get $routed withdrawn]] eq {6}} [dict get $routed withdrawn]
check stop_routes_rest {[dict get $routed attempts] == 2 && [$block_db findInst eco_r1_c2] ne "NULL"}

# a stop on a pin that no change touches releases that pin's net
puts "test: stop on an untouched pin"
eco::undo_changes
set result [eco::apply_changes $accepted]
set held_pin ""
foreach iterm [[$block_db findInst hold199] getITerms] {
    if {[[$iterm getMTerm] getName] eq "A"} {
        set held_pin hold199/A
        set held_net [[$iterm getNet] getName]
    }
}
set stop_pin $held_pin
set routed [eco::route_edited $block [file join $out untouched] $accepted]
check stop_releases_untouched {[dict size [dict get $routed withdrawn]] == 0 && $held_net in [dict get $routed released]} \
    "withdrawn [dict get $routed withdrawn] released [dict get $routed released]"

# the log may name the pin without its escapes
puts "test: stop on a pin named without escapes"
eco::undo_changes
set result [eco::apply_changes $accepted]
set flop [$block_db findInst {ctrl.state.out\[1\]$_DFF_P_}]
set flop_net [[$flop findITerm D] getNet]
set stop_pin {ctrl.state.out[1]$_DFF_P_/D}
set routed [eco::route_edited $block [file join $out plain] $accepted]
check stop_finds_plain_pin {[$flop_net getName] in [dict get $routed released]} [dict get $routed released]
check stop_cases_ran {$stops == 3}
finish
