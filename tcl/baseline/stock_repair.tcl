# Stock post-route repair in one ECO round

set tcl_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file {block load export retime apply route extract round} {
    source [file join $tcl_dir $file.tcl]
}

proc timed {name body} {
    set started [clock milliseconds]
    set result [uplevel 1 [list eco::step $name $body]]
    dict set ::times $name [eco::seconds_since $started]
    return $result
}

# Place and master of every cell, and the pins of every net
proc layout_state {} {
    set cells {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        set pins [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        dict set nets [$net getName] [lsort $pins]
    }
    return [dict create cells $cells nets $nets]
}

# Drop the parasitics of the given nets from a SPEF file, so that the
# estimator's values stand for them once the rest is read
proc filter_spef {input output dropped} {
    set names {}
    set in [open $input r]
    set channel [open $output w]
    set skipping 0
    while {[gets $in line] >= 0} {
        if {$skipping} {
            if {[string match {\*END*} $line]} {
                set skipping 0
            }
            continue
        }
        if {[regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
            dict set names *$index [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> token]} {
            set name [expr {[dict exists $names $token] ? [dict get $names $token] : [string map {\\ {}} $token]}]
            if {[dict exists $dropped $name]} {
                set skipping 1
                continue
            }
        }
        puts $channel $line
    }
    close $in
    close $channel
}

set times {}
set out [file normalize $::env(BASELINE_OUT)]

# At full size the setup repair alone runs for hours, so the repair can also
# run as two processes: BASELINE_PHASE=setup stops after the setup repair
# with a checkpoint in BASELINE_CHECKPOINT, and BASELINE_PHASE=finish goes
# on from it.
set phase [expr {[info exists ::env(BASELINE_PHASE)] ? $::env(BASELINE_PHASE) : "all"}]
if {$phase ni {all setup finish}} {
    error "stock repair: BASELINE_PHASE must be all, setup or finish, not $phase"
}
set checkpoint ""
if {$phase ne "all"} {
    set checkpoint [file normalize $::env(BASELINE_CHECKPOINT)]
}

# load the block as the tool loads it
set started [clock milliseconds]
set block [eco::step "read block file" {eco::read_block $::env(BASELINE_BLOCK)}]
set design [dict get $block design]
if {$phase eq "finish"} {
    set state [eco::step "read checkpoint" {
        set channel [open [file join $checkpoint state.tcl] r]
        set text [read $channel]
        close $channel
        set text
    }]
    set spefs {}
    foreach corner [dict get $block corners] {
        lappend spefs $corner [file join $checkpoint $corner.spef]
    }
    set block [eco::load_block $block -odb [file join $checkpoint $design.odb] \
        -verilog [file join $checkpoint $design.v] -spef $spefs]
} else {
    set block [eco::load_block $block]
}
dict set times load [eco::seconds_since $started]
file delete -force $out
file mkdir $out
set db_block [ord::get_db_block]
if {$phase eq "finish"} {
    foreach name {before fillers fill_masters workarounds held_names} {
        set $name [dict get $state $name]
    }
    dict for {name seconds} [dict get $state times] {
        dict set times setup.$name $seconds
    }
    puts "stock repair: went on from the checkpoint in $checkpoint"
} else {
    set before [layout_state]
    puts "stock repair: [dict size [dict get $before cells]] cells, cell area [format %.2f [eco::cell_area]] um2"

    # Remove fill, keeping each filler so that it can stand again where no
    # cell lands. The frozen check then sees the start's fill wherever it is
    # free.
    set fillers {}
    foreach inst [$db_block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    set fill_masters [lsort -unique [lmap filler $fillers {lindex $filler 1}]]
    remove_fillers
    puts "stock repair: removed [llength $fillers] fillers"
    set workarounds {}
    set held_names {}
}

# Route settings of the platform, and the flow's repair settings: its
# don't-use list and its hold margin (HOLD_SLACK_MARGIN).
set bottom_layer $::env(BASELINE_MIN_LAYER)
set top_layer $::env(BASELINE_MAX_LAYER)
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.25
set_routing_layers -clock $::env(BASELINE_MIN_CLOCK_LAYER)-$top_layer
set_routing_layers -signal $bottom_layer-$top_layer
set_dont_use $::env(BASELINE_DONT_USE)
set hold_margin $::env(BASELINE_HOLD_MARGIN)
set max_attempts 40

# Take the signal wires off and route every net globally afresh. The
# resizer builds its trees from the global route, and a route picked up
# from the routed wires stops it with RSZ-0074 on nets to SRAM pins. The
# wires of every net that the repair leaves alone are put back below, and
# the timer keeps the extracted parasitics meanwhile.
set input_def [dict get $block def]
foreach net [$db_block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
timed global_route {global_route}

# Start the estimator on the global routes and read the extracted parasitics
# over it. The resizer then times each net it changes on that net's
# incremental global route. Without an estimator it timed such a net with no
# wire at all (EST-0027), so a removed or moved buffer looked free, and the
# repair doubled slow TNS on the full-size start.
timed estimate_global_routes {
    est::set_parasitics_src global_routing
    estimate_parasitics -global_routing
    set eco::scene_parasitics 1
    dict for {corner file} $eco::current_spef {
        eco::read_spef_file $corner $file
    }
}
timed start_incremental {global_route -start_incremental}

# Repair on the extracted parasitics of every scene. The resizer stops with
# RSZ-3009 where a hold buffer would go before dont-touch loads only, and
# has stopped with RSZ-0074 where it could not build a net's tree. Each such
# net is made dont-touch for the repair and the step is run again. Buffer
# removal is turned off once a net stops it twice. The incremental global
# router has stopped the setup repair with an edge usage below zero
# (GRT-0228), which ends that repair where it stood.
proc repair_step {step arguments} {
    global held workarounds max_attempts phase
    set skip {}
    for {set attempt 1} {1} {incr attempt} {
        if {$attempt > $max_attempts} {
            error "stock repair: $step still failing after $max_attempts attempts"
        }
        utl::teeStringBegin
        set code [catch {timed $step.$attempt {repair_timing {*}$arguments {*}$skip -verbose}} message]
        set text [utl::teeStringEnd]
        if {!$code} {
            return
        }
        if {[regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} $text -> name]} {
            set net [get_nets $name]
            set stop RSZ-0074
        } elseif {[regexp {RSZ-3009\] insert_buffer failed on drvr_pin '([^']+)'} $text -> pin]} {
            set net [get_nets -of_objects [get_pins $pin]]
            set stop RSZ-3009
        } elseif {$phase eq "setup" && [regexp {(GRT-022[89])\] (Horizontal|Vertical) edge usage exceeds} $text -> stop]} {
            # The incremental global router counted an edge's usage below
            # zero, and its routes cannot be used or ended any more. The
            # setup repair ends here: the checkpoint keeps its changes, and
            # the finish phase routes them again in a process of its own.
            set iterations [lindex [regexp -all -inline -line {^\s*(\d+)[*+]? \|} $text] end]
            lappend workarounds "$step: $stop after iteration $iterations, setup repair ended there"
            puts "stock repair: $step stopped with $stop after iteration $iterations, the setup repair ends there"
            return
        } else {
            error "stock repair: $step: $message"
        }
        set name [get_full_name $net]
        set db_net [sta::sta_to_db_net $net]
        if {$db_net in $held && $skip eq ""} {
            set skip -skip_buffer_removal
            lappend workarounds "$step: buffer removal turned off after a second stop on $name"
            puts "stock repair: $step stopped on $name again, buffer removal is turned off"
            continue
        }
        if {[$db_net isDoNotTouch]} {
            error "stock repair: $step stopped on the dont-touch net $name: $message"
        }
        lappend workarounds "$step: $stop on $name"
        lappend held $db_net
        $db_net setDoNotTouch 1
        puts "stock repair: $step stopped on $name, which is now dont-touch for the repair"
    }
}

# Nets that the setup repair held stay held for the hold repair
set held {}
foreach name $held_names {
    set db_net [$db_block findNet $name]
    if {$db_net eq "NULL"} {
        error "stock repair: the checkpoint holds net $name, which the block lacks"
    }
    $db_net setDoNotTouch 1
    lappend held $db_net
}
if {$phase ne "finish"} {
    timed repair_design {repair_design -verbose}
    repair_step repair_setup -setup
}

# Write the checkpoint: the repaired netlist and placement, the start's
# parasitics of every net the repair left alone, and the state that the
# rest of the repair needs
if {$phase eq "setup"} {
    timed checkpoint {
        set now [layout_state]
        set touched {}
        dict for {name state} [dict get $now cells] {
            if {![dict exists $before cells $name] || [dict get $before cells $name] ne $state} {
                dict set touched $name 1
            }
        }
        set dropped {}
        dict for {name pins} [dict get $before nets] {
            if {![dict exists $now nets $name] || [dict get $now nets $name] ne $pins} {
                dict set dropped [string map {\\ {}} $name] 1
            }
        }
        dict for {name pins} [dict get $now nets] {
            foreach pin $pins {
                if {[dict exists $touched [string range $pin 0 [string last / $pin]-1]]} {
                    dict set dropped [string map {\\ {}} $name] 1
                    break
                }
            }
        }
        file delete -force $checkpoint
        file mkdir $checkpoint
        write_db [file join $checkpoint $design.odb]
        write_verilog -remove_cells [eco::physical_masters] [file join $checkpoint $design.v]
        foreach corner [dict get $block corners] {
            filter_spef [dict get $eco::current_spef $corner] [file join $checkpoint $corner.spef] $dropped
        }
        set channel [open [file join $checkpoint state.tcl] w]
        puts $channel [dict create before $before fillers $fillers fill_masters $fill_masters \
            workarounds $workarounds held_names [lmap db_net $held {$db_net getName}] times $times]
        close $channel
    }
    eco::write_pairs [file join $out times.tsv] $times
    puts "stock repair: checkpoint after the setup repair in $checkpoint,\
        [dict size $dropped] nets estimated instead of extracted"
    exit 0
}

repair_step repair_hold [list -hold -hold_margin $hold_margin]
foreach db_net $held {
    $db_net setDoNotTouch 0
}
eco::write_text [file join $out workarounds.txt] [join $workarounds "\n"]\n

# Legalize the new and resized cells only. Every other cell is locked, as a
# detailed placement would otherwise move any cell it likes.
set locked {}
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before cells $name]
            && [lindex [dict get $before cells $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
timed detailed_placement {detailed_placement}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Compare with the start: cells added, removed, resized and moved
set after [layout_state]
set added {}
set resized {}
set moved {}
set removed {}
dict for {name state} [dict get $after cells] {
    if {![dict exists $before cells $name]} {
        lappend added $name
        continue
    }
    set old [dict get $before cells $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
        lappend resized $name
    }
    if {[lrange $old 1 end] ne [lrange $state 1 end]} {
        lappend moved $name
    }
}
dict for {name state} [dict get $before cells] {
    if {![dict exists $after cells $name] && [lsearch -exact -index 0 $fillers $name] < 0} {
        lappend removed $name
    }
}
puts "stock repair: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
    [llength $removed] removed"

# Put the start's wires back on every net whose pins neither changed nor
# moved, and leave the others to the router
set touched [dict create]
foreach name [concat $added $resized $moved] {
    dict set touched $name 1
}
set kept {}
set rerouted {}
foreach net [$db_block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set pins [dict get $after nets $name]
    set changed [expr {![dict exists $before nets $name] || [dict get $before nets $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $touched [string range $pin 0 [string last / $pin]-1]]} {
            set changed 1
        }
    }
    if {$changed} {
        lappend rerouted $name
    } else {
        lappend kept $name
    }
}
timed end_incremental {global_route -end_incremental}
file mkdir [file join $out work]
set spliced [timed restore_wires {eco::splice_routing $input_def $kept [file join $out work]}]
puts "stock repair: start wiring put back on $spliced nets, [llength $rerouted] nets to route"

# ECO route. A detailed route that stops on a pin without an access point
# (DRT-1231) is run again with that pin's net unrouted too.
set attempt 0
while {1} {
    incr attempt
    set code [catch {
        timed detailed_route$attempt {
            detailed_route -output_drc [file join $out route_drc.rpt] -verbose 1
        }
    } message]
    if {!$code} {
        break
    }
    if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
        error "stock repair: detailed route: $message"
    }
    set iterm [eco::find_iterm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "stock repair: DRT-1231 on $pin, which has no net"
    }
    set net [$iterm getNet]
    puts "stock repair: DRT-1231 on $pin, routing [$net getName] again too"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Put each filler back where no cell lands now. The placer's own filler
# placement is not used, because it fills over fillers that stand.
set standing {}
foreach inst [$db_block getInsts] {
    set box [$inst getBBox]
    dict lappend standing [$box yMin] [list [$box xMin] [$box xMax]]
}
proc free_pieces {spans xlo xhi} {
    set pieces [list [list $xlo $xhi]]
    foreach span $spans {
        lassign $span cell_xlo cell_xhi
        set next {}
        foreach piece $pieces {
            lassign $piece a b
            if {$cell_xhi <= $a || $cell_xlo >= $b} {
                lappend next $piece
                continue
            }
            if {$cell_xlo > $a} {
                lappend next [list $a $cell_xlo]
            }
            if {$cell_xhi < $b} {
                lappend next [list $cell_xhi $b]
            }
        }
        set pieces $next
    }
    return $pieces
}
proc place_filler {name master x y orient status} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
set restored 0
set cleared {}
foreach filler $fillers {
    lassign $filler name master x y orient status
    set end [expr {$x + [[[ord::get_db] findMaster $master] getWidth]}]
    set row [expr {[dict exists $standing $y] ? [dict get $standing $y] : {}}]
    if {[free_pieces $row $x $end] eq [list [list $x $end]]} {
        place_filler $name $master $x $y $orient $status
        dict lappend standing $y [list $x $end]
        incr restored
    } else {
        lappend cleared [list $x $end $y $orient]
    }
}

# Fill what is left of each cleared span, widest filler first
set masters [lsort -integer -decreasing -index 1 [lmap name $fill_masters {
    list $name [[[ord::get_db] findMaster $name] getWidth]
}]]
set added_fill 0
foreach span $cleared {
    lassign $span xlo xhi y orient
    foreach piece [free_pieces [dict get $standing $y] $xlo $xhi] {
        lassign $piece x end
        while {$x < $end} {
            set fitted 0
            foreach entry $masters {
                lassign $entry master width
                if {$x + $width <= $end} {
                    place_filler STOCK_FILL_[incr added_fill] $master $x $y $orient PLACED
                    dict lappend standing $y [list $x [expr {$x + $width}]]
                    set x [expr {$x + $width}]
                    set fitted 1
                    break
                }
            }
            if {!$fitted} {
                break
            }
        }
    }
}
puts "stock repair: [llength $fillers] fillers, $restored put back, $added_fill added"

# Connect the supplies of new cells and fill as the placed cells have them
foreach inst [$db_block getInsts] {
    eco::connect_supplies $inst
}

# write the block and extract
timed write {
    write_db [file join $out $design.odb]
    write_def [file join $out $design.def]
    write_verilog -remove_cells [eco::physical_masters] [file join $out $design.v]
    eco::write_tables $out
}
set spefs [timed extract {eco::extract $block $out}]
set files [dict create def $design.def verilog $design.v]
dict for {corner file} $spefs {
    dict set files spef $corner [file tail $file]
}
eco::write_block_file $block [file join $out $design.block] $files
eco::write_pairs [file join $out summary.tsv] [dict create design $design \
    cells_added [llength $added] cells_resized [llength $resized] cells_moved [llength $moved] \
    cells_removed [llength $removed] nets_rerouted [llength $rerouted] fillers_restored $restored \
    fillers_added $added_fill \
    cell_area_um2 [format %.3f [eco::cell_area]]]
eco::write_pairs [file join $out times.tsv] $times
puts "stock repair: wrote $out"
