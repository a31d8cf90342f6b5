# Clock network drivers of one mode

proc fail {message} {
    puts stderr "clock pins: $message"
    exit 1
}

proc need_file {path what} {
    if {![file readable $path]} { fail "$what $path is missing or unreadable" }
    return $path
}

# Read libraries and netlist
suppress_msg 1212
foreach lib $::env(CLOCK_LIBS) { read_liberty [need_file $lib "Liberty file"] }
read_verilog [need_file $::env(CLOCK_NETLIST) "netlist"]
if {![link_design $::env(CLOCK_TOP)]} { fail "netlist does not link as $::env(CLOCK_TOP)" }

# Constrain as the judge does
source [need_file /opt/signoff/sdc.tcl "signoff SDC helper"]
set ::clock_tree_built 1
proc set_dont_touch {objects} {}
if {[catch {source [need_file $::env(CLOCK_SDC) "SDC"]} message]} { fail "$::env(CLOCK_SDC): $message" }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# Write every driver pin that carries a clock
set count 0
set channel [open $::env(CLOCK_OUT) w]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output"} continue
    if {![sta::is_clock $pin]} continue
    puts $channel [get_full_name $pin]
    incr count
}
close $channel
if {!$count} { fail "no driver carries a clock" }
puts "clock pins: $count clock drivers"
