# No-edit rerun of an ECO round

set tcl_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file {block load export retime apply route extract round} {
    source [file join $tcl_dir $file.tcl]
}
if {[info exists ::env(ELSTER_ECO_THREADS)]} {
    set eco::route_threads $::env(ELSTER_ECO_THREADS)
}

# The start's block file and the result folder come from the environment
set out [file normalize $::env(BASELINE_OUT)]
set times {}

proc timed {times_var name body} {
    upvar 1 $times_var times
    set started [clock milliseconds]
    set result [uplevel 1 [list eco::step $name $body]]
    dict set times $name [eco::seconds_since $started]
    return $result
}

# load as a round does
set started [clock milliseconds]
set block [eco::step "read block file" {eco::read_block $::env(BASELINE_BLOCK)}]
set block [eco::load_block $block]
dict set times load [eco::seconds_since $started]
set design [dict get $block design]
file delete -force $out
file mkdir $out

# Apply an empty change list, so that the route, fill and extraction below
# see exactly the state that a round with nothing accepted leaves.
set changes [file join $out changes.tcl]
eco::write_text $changes "# elster-eco change list 1\n# design $design round 1\n"
set applied [timed times apply {eco::apply_changes $changes}]
if {[llength [dict get $applied applied]] || [dict size [dict get $applied withdrawn]]} {
    error "noedit: the empty change list applied or withdrew a change"
}

# route step, refill included
set routed [timed times route {eco::route_edited $block [file join $out route] $changes}]
if {[llength [dict get $routed routed]] || [dict size [dict get $routed withdrawn]]} {
    error "noedit: the route step routed or withdrew something for an empty change list"
}
file rename -force [file join $out route changes.tcl] $changes

# write the block as a round writes it
timed times write {
    write_db [file join $out $design.odb]
    write_def [file join $out $design.def]
    write_verilog -remove_cells [eco::physical_masters] [file join $out $design.v]
    eco::write_tables $out
}

# extract each corner
set spefs [timed times extract {eco::extract $block $out}]
set files [dict create def $design.def verilog $design.v]
dict for {corner file} $spefs {
    dict set files spef $corner [file tail $file]
}
eco::write_block_file $block [file join $out $design.block] $files
eco::write_pairs [file join $out times.tsv] $times
puts "noedit: wrote $out"
