# Snapshot export

namespace eval eco {
    variable snapshot_version 1
    variable infinity 1e29
}

# Tables

proc eco::table {dir name columns} {
    variable snapshot_version
    set channel [open [file join $dir $name.tsv] w]
    fconfigure $channel -buffersize 1048576
    puts $channel "#elster-eco-snapshot\t$snapshot_version\t$name"
    puts $channel [join $columns "\t"]
    return $channel
}

proc eco::ps {seconds} {
    variable infinity
    if {$seconds eq "" || abs($seconds) > $infinity * 1e-12} {
        return -
    }
    return [format %.3f [expr {$seconds * 1e12}]]
}

proc eco::ff {farads} {
    if {$farads eq ""} {
        return -
    }
    return [format %.4f [expr {$farads * 1e15}]]
}

proc eco::microns {dbu} {
    variable dbu_per_um
    if {![info exists dbu_per_um]} {
        set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
    }
    return [format %.3f [expr {double($dbu) / $dbu_per_um}]]
}

# The timer's names drop the database's escapes (u_a.q\[3\] becomes
# u_a.q[3]). Snapshot files keep the database's form.
proc eco::unescape {name} {
    return [string map {\\ {}} $name]
}

proc eco::db_pin_name {pin} {
    set object [sta::sta_to_db_pin $pin]
    if {[string match *dbITerm* $object]} {
        return [[$object getInst] getName]/[[$object getMTerm] getName]
    }
    if {[string match *dbBTerm* $object]} {
        return [$object getName]
    }
    set port [sta::sta_to_db_port [$pin port]]
    if {[string match *dbBTerm* $port]} {
        return [$port getName]
    }
    return [get_full_name $pin]
}

proc eco::scene_object {scene} {
    return [sta::find_scene $scene]
}

# Snapshot

proc eco::export_snapshot {block dir} {
    variable dbu_per_um
    file mkdir $dir
    set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
    set started [clock milliseconds]

    eco::step "update timing" {
        sta::find_requireds
    }
    eco::step "write scenes.tsv" {
        eco::write_scenes $block $dir
    }
    eco::step "write libraries.tsv" {
        eco::write_libraries $block $dir
    }
    eco::step "write options.tsv" {
        eco::write_options $block $dir
    }
    eco::step "write layers.tsv" {
        eco::write_layers $block $dir
    }
    eco::step "write masters.tsv" {
        eco::write_masters $dir
    }
    eco::step "write pins.tsv" {
        set clock_instances [eco::write_pins $block $dir]
    }
    eco::step "write cells.tsv" {
        eco::write_cells $dir $clock_instances
    }
    eco::step "write nets.tsv" {
        eco::write_nets $block $dir
    }
    eco::step "write clock.tsv" {
        eco::write_clock $block $dir
    }
    eco::step "write paths.tsv" {
        eco::write_paths $block $dir
    }
    eco::step "write sites.tsv" {
        eco::write_sites $dir
    }
    eco::step "write gcells.tsv" {
        eco::write_gcells $dir
    }
    puts [format "elster-eco: export done in %.1f s, peak memory %s MB" \
        [expr {([clock milliseconds] - $started) / 1000.0}] [eco::peak_memory_mb]]
}

# Scene figures

proc eco::scene_figures {scene} {
    set object [eco::scene_object $scene]
    set figures {}
    foreach {check min_max} {setup max hold min} {
        set worst [sta::worst_slack_scene $object $min_max]
        if {$worst > 0} {
            set worst 0.0
        }
        dict set figures wns_$check [eco::ps $worst]
        dict set figures tns_$check [eco::ps [sta::total_negative_slack_scene_cmd $object $min_max]]
    }
    return $figures
}

proc eco::write_scenes {block dir} {
    set channel [eco::table $dir scenes {scene mode corner check cell_early cell_late
        net_early net_late wns_setup tns_setup wns_hold tns_hold}]
    set derates [dict get $block derates]
    foreach mode [dict get $block modes] {
        foreach corner [dict get $block corners] {
            set scene $mode.$corner
            set figures [eco::scene_figures $scene]
            set row [list $scene $mode $corner [expr {$corner eq "slow" ? "setup" : "hold"}]]
            foreach kind {cell net} {
                foreach side {early late} {
                    lappend row [eco::global_derate $derates $mode $kind $side]
                }
            }
            foreach key {wns_setup tns_setup wns_hold tns_hold} {
                lappend row [dict get $figures $key]
            }
            puts $channel [join $row "\t"]
        }
    }
    close $channel
}

proc eco::write_libraries {block dir} {
    set channel [eco::table $dir libraries {corner set path}]
    foreach corner [dict get $block corners] {
        dict for {set paths} [dict get $block liberty $corner] {
            foreach path $paths {
                puts $channel "$corner\t$set\t$path"
            }
        }
    }
    close $channel
}

proc eco::write_options {block dir} {
    set channel [eco::table $dir options {option value}]
    puts $channel "design\t[dict get $block design]"
    dict for {name value} [dict get $block options] {
        puts $channel "$name\t$value"
    }
    close $channel
}

# Routing layers with the rc of the estimate, in kohm/um and fF/um.
proc eco::write_layers {block dir} {
    variable dbu_per_um
    set columns {layer direction pitch}
    foreach corner [dict get $block corners] {
        lappend columns res.$corner cap.$corner
    }
    set channel [eco::table $dir layers $columns]
    set mode [lindex [dict get $block modes] 0]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
        set row [list [$layer getName] $direction [eco::microns [$layer getPitch]]]
        foreach corner [dict get $block corners] {
            set scene [eco::scene_object $mode.$corner]
            lappend row [format %.6g [expr {[est::layer_resistance $layer $scene] * 1e-9}]] \
                [format %.6g [expr {[est::layer_capacitance $layer $scene] * 1e9}]]
        }
        puts $channel [join $row "\t"]
    }
    close $channel
}

proc eco::write_masters {dir} {
    set masters [eco::table $dir masters {master width height site class}]
    set shapes [eco::table $dir master_pins {master pin direction layer xlo ylo xhi yhi}]
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set site -
            if {[$master getSite] ne "NULL"} {
                set site [[$master getSite] getName]
            }
            puts $masters [join [list [$master getName] [eco::microns [$master getWidth]] \
                [eco::microns [$master getHeight]] $site [$master getType]] "\t"]
            foreach mterm [$master getMTerms] {
                set direction [string tolower [$mterm getIoType]]
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        set layer [$box getTechLayer]
                        if {$layer eq "NULL"} {
                            continue
                        }
                        puts $shapes [join [list [$master getName] [$mterm getName] $direction \
                            [$layer getName] [eco::microns [$box xMin]] [eco::microns [$box yMin]] \
                            [eco::microns [$box xMax]] [eco::microns [$box yMax]]] "\t"]
                    }
                }
            }
        }
    }
    close $masters
    close $shapes
}

# Pin offsets and timing

# Centre of a pin's first shape in the master, in DBU.
proc eco::mterm_centre {mterm} {
    variable mterm_centres
    if {[info exists mterm_centres($mterm)]} {
        return $mterm_centres($mterm)
    }
    set centre {0 0}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
                set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                break
            }
        }
        break
    }
    set mterm_centres($mterm) $centre
    return $centre
}

# A point of the master placed with the instance's DEF orientation.
proc eco::place_point {inst point} {
    lassign $point x y
    lassign [$inst getLocation] origin_x origin_y
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    switch -- [$inst getOrient] {
        R0 {set placed [list $x $y]}
        R180 {set placed [list [expr {$width - $x}] [expr {$height - $y}]]}
        MY {set placed [list [expr {$width - $x}] $y]}
        MX {set placed [list $x [expr {$height - $y}]]}
        R90 {set placed [list [expr {$height - $y}] $x]}
        R270 {set placed [list $y [expr {$width - $x}]]}
        MXR90 {set placed [list $y $x]}
        MYR90 {set placed [list [expr {$height - $y}] [expr {$width - $x}]]}
        default {set placed [list $x $y]}
    }
    return [list [expr {$origin_x + [lindex $placed 0]}] [expr {$origin_y + [lindex $placed 1]}]]
}

# Worst slew (or capacitance) and its limit of every pin with a limit, in
# one scene, from the timer's own limit report.
proc eco::limit_report {kind scene {violators 0}} {
    set scenes [list [eco::scene_object $scene]]
    sta::redirect_string_begin
    if {$kind eq "slew"} {
        sta::report_slew_checks NULL 100000000 $violators 0 $scenes max
        set title "max slew"
    } else {
        sta::report_capacitance_checks NULL 100000000 $violators 0 $scenes max
        set title "max capacitance"
    }
    set text [sta::redirect_string_end]

    # Every line must be understood, so that a changed report format stops
    # the export instead of dropping limits.
    set values {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq $title || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+\((?:MET|VIOLATED)\)$} $line -> pin limit value]} {
            error "elster-eco: unparsed line in the timer's $title report of scene $scene: $line"
        }
        dict set values $pin [list $value $limit]
    }
    return $values
}

# Pins that end a timing check. The timer also lists driver pins that
# drive nothing (unused adder outputs), which end no check.
proc eco::check_endpoints {} {
    set pins {}
    foreach pin [sta::endpoints] {
        if {![$pin is_driver] || [$pin is_top_level_port]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Worst setup and hold slack through a pin in each scene, in seconds, under
# the keys SCENE,CHECK for both edges and SCENE,CHECK,EDGE for the edge at
# the pin. SCENE,CHECK,EDGE,arrival holds the arrival at the pin of the path
# that gives that edge's slack, late for setup and early for hold.
proc eco::pin_slacks {pin} {
    variable infinity
    set slacks {}
    foreach vertex [$pin vertices] {
        foreach {min_max check} {max setup min hold} {
            foreach edge {rise fall} {
                set iterator [$vertex path_iterator $edge $min_max]
                while {[$iterator has_next]} {
                    set path [$iterator next]
                    set slack [$path slack]
                    if {abs($slack) > $infinity * 1e-12} {
                        continue
                    }
                    set scene [lindex [$path tag] 1]
                    set key $scene,$check
                    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                        dict set slacks $key $slack
                    }
                    set key $scene,$check,$edge
                    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                        dict set slacks $key $slack
                        dict set slacks $key,arrival [$path arrival]
                    }
                }
                $iterator finish
            }
        }
    }
    return $slacks
}

proc eco::vertex_slew {pin scene} {
    set scenes [list [eco::scene_object $scene]]
    set worst ""
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set text [$vertex slew_scenes_string $edge $scenes max 0 6]
            if {![string is double -strict $text]} {
                continue
            }
            set seconds [sta::time_ui_sta $text]
            if {$worst eq "" || $seconds > $worst} {
                set worst $seconds
            }
        }
    }
    return $worst
}

proc eco::write_pins {block dir} {
    set scenes [eco::scene_names $block]
    set columns {pin instance net direction x y endpoint clock}
    foreach scene $scenes {
        lappend columns setup_slack.$scene hold_slack.$scene \
            setup_slack_rise.$scene setup_slack_fall.$scene hold_slack_rise.$scene hold_slack_fall.$scene \
            arrival_rise.$scene arrival_fall.$scene \
            slew.$scene max_slew.$scene cap.$scene max_cap.$scene
    }

    # arrivals follow the check that each scene is judged for, as in scenes.tsv
    foreach mode [dict get $block modes] {
        foreach corner [dict get $block corners] {
            set judged($mode.$corner) [expr {$corner eq "slow" ? "setup" : "hold"}]
        }
    }
    set channel [eco::table $dir pins $columns]

    # limits from the timer
    foreach scene $scenes {
        set slew_limits($scene) [eco::limit_report slew $scene]
        set cap_limits($scene) [eco::limit_report cap $scene]
    }
    set endpoints {}
    foreach pin [eco::check_endpoints] {
        dict set endpoints [get_full_name $pin] 1
    }

    set clock_instances {}
    set db_block [ord::get_db_block]
    set rows {}
    foreach inst [$db_block getInsts] {
        if {[eco::physical_only [$inst getMaster]]} {
            continue
        }
        set inst_name [$inst getName]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set location [eco::place_point $inst [eco::mterm_centre $mterm]]
            lappend rows [list $inst_name/[$mterm getName] $inst_name [$iterm getNet] \
                [string tolower [$mterm getIoType]] $location]
        }
    }
    foreach bterm [$db_block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$bterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend rows [list [$bterm getName] - [$bterm getNet] [string tolower [$bterm getIoType]] $location]
    }

    foreach entry $rows {
        lassign $entry name inst_name net direction location
        set timer_name [eco::unescape $name]
        set pin [sta::find_pin $timer_name]
        if {$pin eq "NULL" && $net ne "NULL"} {
            error "elster-eco: pin $name is in the database but not in the timer's netlist"
        }
        set net_name -
        if {$net ne "NULL"} {
            set net_name [$net getName]
        }
        set is_clock [expr {$pin ne "NULL" && [sta::is_clock $pin] ? 1 : 0}]
        if {$is_clock && $direction eq "output" && $inst_name ne "-"} {
            dict set clock_instances $inst_name 1
        }
        set row [list $name $inst_name $net_name $direction \
            [eco::microns [lindex $location 0]] [eco::microns [lindex $location 1]] \
            [dict exists $endpoints $timer_name] $is_clock]
        set slacks {}
        if {$pin ne "NULL"} {
            set slacks [eco::pin_slacks $pin]
        }
        set driver [expr {$pin ne "NULL" && [$pin is_driver]}]
        foreach scene $scenes {
            set check $judged($scene)
            foreach key [list setup hold setup,rise setup,fall hold,rise hold,fall \
                             $check,rise,arrival $check,fall,arrival] {
                if {[dict exists $slacks $scene,$key]} {
                    lappend row [eco::ps [dict get $slacks $scene,$key]]
                } else {
                    lappend row -
                }
            }
            if {[dict exists $slew_limits($scene) $timer_name]} {
                lassign [dict get $slew_limits($scene) $timer_name] slew limit
                lappend row [format %.3f $slew] [format %.3f $limit]
            } elseif {$pin ne "NULL"} {
                lappend row [eco::ps [eco::vertex_slew $pin $scene]] -
            } else {
                lappend row - -
            }
            if {$driver && [dict exists $cap_limits($scene) $timer_name]} {
                lassign [dict get $cap_limits($scene) $timer_name] cap limit
                lappend row [format %.4f $cap] [format %.4f $limit]
            } elseif {$driver && $net_name ne "-"} {
                set sta_net [sta::find_net [eco::unescape $net_name]]
                if {$sta_net eq "NULL"} {
                    lappend row - -
                } else {
                    lappend row [eco::ff [$sta_net capacitance [eco::scene_object $scene] max]] -
                }
            } else {
                lappend row - -
            }
        }
        puts $channel [join $row "\t"]
    }
    close $channel
    return $clock_instances
}

# Clock network

# Latest and earliest arrival of the rising clock edge at a pin, per scene,
# in seconds, as {SCENE,late value SCENE,early value}
proc eco::clock_arrivals {pin} {
    variable infinity
    set arrivals {}
    foreach vertex [$pin vertices] {
        foreach {min_max key} {max late min early} {
            set iterator [$vertex path_iterator rise $min_max]
            while {[$iterator has_next]} {
                set path [$iterator next]
                set arrival [$path arrival]
                if {abs($arrival) > $infinity * 1e-12} {
                    continue
                }
                set scene [lindex [$path tag] 1]
                if {![dict exists $arrivals $scene,$key]
                        || ($key eq "late" && $arrival > [dict get $arrivals $scene,$key])
                        || ($key eq "early" && $arrival < [dict get $arrivals $scene,$key])} {
                    dict set arrivals $scene,$key $arrival
                }
            }
            $iterator finish
        }
    }
    return $arrivals
}

proc eco::iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc eco::clock_buffer {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Every pin on the clock network with its role, its tree's root net, and
# its arrivals and transition in each scene. A root is the net that a port
# or a clock cell other than a buffer or inverter (the mux, a gate) drives.
proc eco::write_clock {block dir} {
    set scenes [eco::scene_names $block]
    set columns {pin instance net role root}
    foreach scene $scenes {
        lappend columns arrival_late.$scene arrival_early.$scene slew.$scene
    }
    set channel [eco::table $dir clock $columns]
    set db_block [ord::get_db_block]

    # clock nets: the database's clock nets and every net the timer clocks
    set nets {}
    foreach net [$db_block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set clocked [expr {[$net getSigType] eq "CLOCK"}]
        if {!$clocked} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set pin [sta::find_pin [eco::unescape [eco::iterm_name $iterm]]]
                    set clocked [expr {$pin ne "NULL" && [sta::is_clock $pin]}]
                    break
                }
            }
        }
        if {$clocked} {
            lappend nets $net
        }
    }

    # root of each net, walking up through buffers and inverters
    set root_of {}
    foreach net $nets {
        set walk $net
        for {set depth 0} {$depth < 64} {incr depth} {
            set driver ""
            foreach iterm [$walk getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "" || ![eco::clock_buffer [$driver getInst]]} {
                break
            }
            set above ""
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set above [$iterm getNet]
                }
            }
            if {$above eq ""} {
                break
            }
            set walk $above
        }
        dict set root_of [$net getName] [$walk getName]
    }

    # the pins, drivers first
    foreach net $nets {
        set net_name [$net getName]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set role driver
            } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"} {
                set role sink
            } else {
                set role input
            }
            set name [eco::iterm_name $iterm]
            set pin [sta::find_pin [eco::unescape $name]]
            set row [list $name [$inst getName] $net_name $role [dict get $root_of $net_name]]
            set arrivals {}
            if {$pin ne "NULL"} {
                set arrivals [eco::clock_arrivals $pin]
            }
            foreach scene $scenes {
                foreach key {late early} {
                    if {[dict exists $arrivals $scene,$key]} {
                        lappend row [eco::ps [dict get $arrivals $scene,$key]]
                    } else {
                        lappend row -
                    }
                }
                if {$pin ne "NULL"} {
                    lappend row [eco::ps [eco::vertex_slew $pin $scene]]
                } else {
                    lappend row -
                }
            }
            puts $channel [join $row "\t"]
        }
    }
    close $channel
}

# Cells

proc eco::master_kind {master} {
    variable master_kinds
    if {[info exists master_kinds($master)]} {
        return $master_kinds($master)
    }
    set type [$master getType]
    set kind logic
    if {[$master isBlock]} {
        set kind macro
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        set kind tap
    } elseif {[eco::physical_only $master]} {
        set kind fill
    } else {
        set cell [sta::find_liberty_cell [$master getName]]
        if {$cell ne "NULL"} {
            set iterator [$cell liberty_port_iterator]
            while {[$iterator has_next]} {
                set port [$iterator next]
                if {[sta::liberty_port_direction $port] eq "output" && [$port function] in {0 1}} {
                    set kind tie
                }
            }
            $iterator finish
            if {$kind eq "logic" && [get_property $cell is_buffer]} {
                set kind buffer
            }
        }
    }
    set master_kinds($master) $kind
    return $kind
}

proc eco::port_buffer {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

proc eco::write_cells {dir clock_instances} {
    set orients {R0 N R180 S MY FN MX FS R90 W R270 E MXR90 FW MYR90 FE}
    set registers {}
    foreach inst [all_registers -cells] {
        dict set registers [get_full_name $inst] 1
    }

    set channel [eco::table $dir cells {instance master x y orient status dont_touch kind}]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        set kind [eco::master_kind $master]
        if {$kind in {logic buffer}} {
            if {[dict exists $clock_instances $name]} {
                set kind clock
            } elseif {[dict exists $registers [eco::unescape $name]]} {
                set kind sequential
            } elseif {$kind eq "buffer" && [eco::port_buffer $inst]} {
                set kind port
            } else {
                set kind logic
            }
        }
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        if {[dict exists $orients $orient]} {
            set orient [dict get $orients $orient]
        }
        puts $channel [join [list $name [$master getName] [eco::microns $x] [eco::microns $y] $orient \
            [$inst getPlacementStatus] [$inst isDoNotTouch] $kind] "\t"]
    }
    close $channel
}

# Nets

proc eco::write_nets {block dir} {
    set corners [dict get $block corners]
    set mode [lindex [dict get $block modes] 0]
    set columns {net driver fanout loads}
    foreach corner $corners {
        lappend columns total_cap.$corner wire_cap.$corner wire_res.$corner
    }
    lappend columns dont_touch clock special
    set channel [eco::table $dir nets $columns]

    set clock_nets {}
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }

    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        set special [expr {[$net isSpecial] || [$net getSigType] in {POWER GROUND}}]
        set flags [list [$net isDoNotTouch] [dict exists $clock_nets [$net getName]] $special]
        if {$special} {
            set row [list $name - - -]
            foreach corner $corners {
                lappend row - - -
            }
            puts $channel [join [concat $row $flags] "\t"]
            continue
        }

        # loads from the database's connectivity
        set driver -
        set loads {}
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getInst] getName]/[$mterm getName]
            if {[$mterm getIoType] eq "OUTPUT" && $driver eq "-"} {
                set driver $pin
            } else {
                lappend loads $pin
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && $driver eq "-"} {
                set driver [$bterm getName]
            } else {
                lappend loads [$bterm getName]
            }
        }
        set load_list -
        if {[llength $loads] > 0} {
            set load_list [join $loads " "]
        }
        set row [list $name $driver [llength $loads] $load_list]

        set sta_net [sta::find_net [eco::unescape $name]]
        foreach corner $corners {
            if {$sta_net eq "NULL"} {
                lappend row - - -
                continue
            }
            set scene [eco::scene_object $mode.$corner]
            sta::set_cmd_scene $scene
            lappend row [eco::ff [$sta_net capacitance $scene max]] \
                [eco::ff [$sta_net wire_capacitance $scene max]] \
                [format %.6f [expr {[rsz::sum_parasitic_network_resist $sta_net] / 1000.0}]]
        }
        puts $channel [join [concat $row $flags] "\t"]
    }
    close $channel
}

# Violating paths

# The launching register's clock pin ahead of a path's first point, as
# {pin edge arrival}, or an empty list where the path starts at a port.
# The timer's path points begin at the register output, so the clock pin
# is taken from the clock arrival that launched it: the same scene, clock
# and clock edge, and the latest (setup) or earliest (hold) arrival no
# later than the output's.
proc eco::launch_point {first scene min_max} {
    variable infinity
    set chain [$first pins]
    if {[llength $chain] < 2} {
        return {}
    }
    set clock_pin [lindex $chain 1]
    set start_instance [[lindex $chain 0] instance]
    if {$start_instance eq "NULL" || [$clock_pin instance] ne $start_instance} {
        return {}
    }
    lassign [$first tag] index tag_scene transition clock clock_edge
    set limit [expr {[$first arrival] + 1e-15}]
    set best {}
    foreach vertex [$clock_pin vertices] {
        foreach edge {rise fall} {
            set iterator [$vertex path_iterator $edge $min_max]
            while {[$iterator has_next]} {
                set path [$iterator next]
                lassign [$path tag] index path_scene path_transition path_clock path_edge
                set arrival [$path arrival]
                if {$path_scene ne $scene || $path_clock ne $clock || $path_edge ne $clock_edge
                        || $arrival > $limit || abs($arrival) > $infinity * 1e-12} {
                    continue
                }
                if {[llength $best] == 0 || ($min_max eq "max" && $arrival > [lindex $best 2])
                        || ($min_max eq "min" && $arrival < [lindex $best 2])} {
                    set best [list $clock_pin $edge $arrival]
                }
            }
            $iterator finish
        }
    }
    return $best
}

proc eco::slew_at {pin edge scene_object min_max} {
    set vertices [$pin vertices]
    set vertex [lindex $vertices 0]
    if {[$pin is_driver]} {
        set vertex [lindex $vertices end]
    }
    set text [$vertex slew_scenes_string $edge [list $scene_object] $min_max 0 6]
    if {[string is double -strict $text]} {
        return [eco::ps [sta::time_ui_sta $text]]
    }
    return -
}

proc eco::load_at {pin scene_object min_max} {
    set drives [$pin is_driver]
    if {!$drives && [$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
        set drives 1
    }
    if {!$drives} {
        return -
    }
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} {
        set term [$pin term]
        if {$term ne "NULL"} {
            set net [$term net]
        }
    }
    if {$net eq "NULL"} {
        return -
    }
    return [eco::ff [$net capacitance $scene_object $min_max]]
}

proc eco::write_paths {block dir} {
    variable infinity
    set max_paths [dict get $block options max_paths]
    set channel [eco::table $dir paths {path scene check endpoint slack point pin edge arrival delay slew load}]
    set number 0
    foreach scene [eco::scene_names $block] {
        set scene_object [eco::scene_object $scene]
        foreach {check min_max} {setup max hold min} {
            set ends [find_timing_paths -scenes $scene -path_delay $min_max -slack_max 0 \
                -group_path_count $max_paths -endpoint_path_count 1 -sort_by_slack]
            set count 0
            foreach end $ends {
                set slack [$end slack]
                if {$slack >= 0 || abs($slack) > $infinity * 1e-12} {
                    continue
                }
                if {[incr count] > $max_paths} {
                    break
                }
                incr number
                set prefix [list $number $scene $check [eco::db_pin_name [$end pin]] [eco::ps $slack]]
                set steps [get_property $end points]

                # points as {pin edge arrival}
                set points {}
                set launch [eco::launch_point [lindex $steps 0] $scene $min_max]
                if {[llength $launch] > 0} {
                    lappend points $launch
                }
                foreach step $steps {
                    lappend points [list [$step pin] [expr {[$step edge] eq "^" ? "rise" : "fall"}] [$step arrival]]
                }

                set previous ""
                set index 0
                foreach point $points {
                    lassign $point pin edge arrival
                    set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
                    set previous $arrival
                    puts $channel [join [concat $prefix [list $index [eco::db_pin_name $pin] [string index $edge 0] \
                        [eco::ps $arrival] [eco::ps $delay] [eco::slew_at $pin $edge $scene_object $min_max] \
                        [eco::load_at $pin $scene_object $min_max]]] "\t"]
                    incr index
                }
            }
        }
    }
    close $channel
}

# Free sites

proc eco::merge_intervals {intervals} {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
            if {$high > [lindex $merged end 1]} {
                lset merged end 1 $high
            }
        } else {
            lappend merged [list $low $high]
        }
    }
    return $merged
}

proc eco::write_sites {dir} {
    set db_block [ord::get_db_block]

    # index rows by their lower edge
    set row_lows {}
    foreach row [$db_block getRows] {
        set box [$row getBBox]
        lappend rows([$box yMin]) $row
        set taken($row) {}
    }
    set row_lows [lsort -integer [array names rows]]

    # collect blocking boxes
    set boxes {}
    foreach inst [$db_block getInsts] {
        if {[eco::master_kind [$inst getMaster]] eq "fill"} {
            continue
        }
        set box [$inst getBBox]
        set xlo [$box xMin]
        set ylo [$box yMin]
        set xhi [$box xMax]
        set yhi [$box yMax]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set xlo [expr {$xlo - [$halo xMin]}]
            set ylo [expr {$ylo - [$halo yMin]}]
            set xhi [expr {$xhi + [$halo xMax]}]
            set yhi [expr {$yhi + [$halo yMax]}]
        }
        lappend boxes [list $xlo $ylo $xhi $yhi]
    }
    foreach blockage [$db_block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # mark the rows each box covers
    foreach box $boxes {
        lassign $box xlo ylo xhi yhi
        set index [lsearch -integer -sorted -bisect $row_lows $ylo]
        if {$index < 0} {
            set index 0
        }
        for {} {$index < [llength $row_lows]} {incr index} {
            set low [lindex $row_lows $index]
            if {$low >= $yhi} {
                break
            }
            foreach row $rows($low) {
                set row_box [$row getBBox]
                if {[$row_box yMax] <= $ylo || $xhi <= [$row_box xMin] || $xlo >= [$row_box xMax]} {
                    continue
                }
                lappend taken($row) [list $xlo $xhi]
            }
        }
    }

    # write the free intervals on the site grid
    set channel [eco::table $dir sites {row y height orient site site_width x_lo x_hi}]
    set orients {R0 N R180 S MY FN MX FS}
    foreach low $row_lows {
        foreach row $rows($low) {
            set box [$row getBBox]
            set site [$row getSite]
            set site_width [$site getWidth]
            set origin [lindex [$row getOrigin] 0]
            set row_high [$box xMax]
            set orient [$row getOrient]
            if {[dict exists $orients $orient]} {
                set orient [dict get $orients $orient]
            }
            set prefix [list [$row getName] [eco::microns $low] [eco::microns [$site getHeight]] $orient \
                [$site getName] [eco::microns $site_width]]
            set cursor [$box xMin]
            foreach interval [concat [eco::merge_intervals $taken($row)] [list [list $row_high $row_high]]] {
                lassign $interval taken_low taken_high
                set free_low [expr {$origin + int(ceil(double($cursor - $origin) / $site_width)) * $site_width}]
                set free_high [expr {$origin + int(floor(double(min($taken_low, $row_high) - $origin) / $site_width)) * $site_width}]
                if {$free_high > $free_low} {
                    puts $channel [join [concat $prefix [eco::microns $free_low] [eco::microns $free_high]] "\t"]
                }
                if {$taken_high > $cursor} {
                    set cursor $taken_high
                }
            }
        }
    }
    close $channel
}

# Routing occupancy

# Tracks of a layer in its preferred direction, as sorted coordinates
# across that direction.
proc eco::layer_tracks {layer} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return {}
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [lsort -integer -unique [$grid getGridY]]
    }
    return [lsort -integer -unique [$grid getGridX]]
}

proc eco::count_between {sorted low high} {
    set first [lsearch -integer -sorted -bisect $sorted [expr {$low - 1}]]
    set last [lsearch -integer -sorted -bisect $sorted [expr {$high - 1}]]
    return [expr {$last - $first}]
}

proc eco::gcell_grid {} {
    set db_block [ord::get_db_block]
    set grid [$db_block getGCellGrid]
    set die [$db_block getDieArea]
    if {$grid ne "NULL" && [llength [$grid getGridX]] > 1 && [llength [$grid getGridY]] > 1} {
        set xs [lsort -integer -unique [concat [$grid getGridX] [$die xMax]]]
        set ys [lsort -integer -unique [concat [$grid getGridY] [$die yMax]]]
    } else {
        # Without a grid in the layout, use the global router's default of
        # 15 M3 pitches.
        set pitch [[[ord::get_db_tech] findLayer M3] getPitch]
        set xs {}
        for {set x [$die xMin]} {$x < [$die xMax]} {incr x [expr {15 * $pitch}]} {
            lappend xs $x
        }
        lappend xs [$die xMax]
        set ys {}
        for {set y [$die yMin]} {$y < [$die yMax]} {incr y [expr {15 * $pitch}]} {
            lappend ys $y
        }
        lappend ys [$die yMax]
    }
    return [list [lrange $xs 0 end] [lrange $ys 0 end]]
}

# Add a rectangle's track use to every gcell it crosses. A shape takes
# the tracks that lie within its extent across the preferred direction
# (at least one), for the fraction of the gcell it runs along.
proc eco::add_usage {usage_var layer_index horizontal tracks xs ys xlo ylo xhi yhi} {
    upvar 1 $usage_var usage
    set column_first [expr {max(0, [lsearch -integer -sorted -bisect $xs $xlo])}]
    set row_first [expr {max(0, [lsearch -integer -sorted -bisect $ys $ylo])}]
    set columns [expr {[llength $xs] - 1}]
    set rows [expr {[llength $ys] - 1}]
    for {set column $column_first} {$column < $columns} {incr column} {
        set gx_lo [lindex $xs $column]
        set gx_hi [lindex $xs $column+1]
        if {$gx_lo >= $xhi} {
            break
        }
        set clip_x_lo [expr {max($xlo, $gx_lo)}]
        set clip_x_hi [expr {min($xhi, $gx_hi)}]
        if {$clip_x_hi <= $clip_x_lo} {
            continue
        }
        for {set row $row_first} {$row < $rows} {incr row} {
            set gy_lo [lindex $ys $row]
            set gy_hi [lindex $ys $row+1]
            if {$gy_lo >= $yhi} {
                break
            }
            set clip_y_lo [expr {max($ylo, $gy_lo)}]
            set clip_y_hi [expr {min($yhi, $gy_hi)}]
            if {$clip_y_hi <= $clip_y_lo} {
                continue
            }
            if {$horizontal} {
                set across [expr {max(1, [eco::count_between $tracks $clip_y_lo $clip_y_hi])}]
                set along [expr {double($clip_x_hi - $clip_x_lo) / ($gx_hi - $gx_lo)}]
            } else {
                set across [expr {max(1, [eco::count_between $tracks $clip_x_lo $clip_x_hi])}]
                set along [expr {double($clip_y_hi - $clip_y_lo) / ($gy_hi - $gy_lo)}]
            }
            set key $layer_index,$column,$row
            if {[info exists usage($key)]} {
                set usage($key) [expr {$usage($key) + $across * $along}]
            } else {
                set usage($key) [expr {$across * $along}]
            }
        }
    }
}

proc eco::write_gcells {dir} {
    set db_block [ord::get_db_block]
    lassign [eco::gcell_grid] xs ys

    # routing layers and their tracks
    set layers {}
    set index 0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set tracks($index) [eco::layer_tracks $layer]
        set horizontal($index) [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set layer_index([$layer getName]) $index
        lappend layers [$layer getName]
        incr index
    }

    # routed signal wires
    array set used {}
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    foreach net [$db_block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $iterator begin $wire
            while {[$iterator getNextPath $path]} {
                while {[$iterator getNextShape $shape]} {
                    set box [$shape cget -shape]
                    if {[$box isVia]} {
                        continue
                    }
                    set name [[$box getTechLayer] getName]
                    if {![info exists layer_index($name)]} {
                        continue
                    }
                    set i $layer_index($name)
                    eco::add_usage used $i $horizontal($i) $tracks($i) $xs $ys \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }

        # supply and other special wires
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set name [[$box getTechLayer] getName]
                if {![info exists layer_index($name)]} {
                    continue
                }
                set i $layer_index($name)
                eco::add_usage used $i $horizontal($i) $tracks($i) $xs $ys \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }

    # blocked tracks under obstructions and macros
    array set blocked {}
    foreach obstruction [$db_block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || ![info exists layer_index([$layer getName])]} {
            continue
        }
        set i $layer_index([$layer getName])
        eco::add_usage blocked $i $horizontal($i) $tracks($i) $xs $ys \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach inst [$db_block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach box [[$inst getMaster] getObstructions] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || ![info exists layer_index([$layer getName])]} {
                continue
            }
            set low [eco::place_point $inst [list [$box xMin] [$box yMin]]]
            set high [eco::place_point $inst [list [$box xMax] [$box yMax]]]
            set i $layer_index([$layer getName])
            eco::add_usage blocked $i $horizontal($i) $tracks($i) $xs $ys \
                [expr {min([lindex $low 0], [lindex $high 0])}] [expr {min([lindex $low 1], [lindex $high 1])}] \
                [expr {max([lindex $low 0], [lindex $high 0])}] [expr {max([lindex $low 1], [lindex $high 1])}]
        }
    }

    # write one row per gcell
    set columns {col row x_lo y_lo x_hi y_hi}
    foreach name $layers {
        lappend columns cap.$name used.$name
    }
    set channel [eco::table $dir gcells $columns]
    for {set column 0} {$column < [llength $xs] - 1} {incr column} {
        set x_lo [lindex $xs $column]
        set x_hi [lindex $xs $column+1]
        for {set row 0} {$row < [llength $ys] - 1} {incr row} {
            set y_lo [lindex $ys $row]
            set y_hi [lindex $ys $row+1]
            set values [list $column $row [eco::microns $x_lo] [eco::microns $y_lo] [eco::microns $x_hi] [eco::microns $y_hi]]
            for {set i 0} {$i < [llength $layers]} {incr i} {
                if {$horizontal($i)} {
                    set capacity [eco::count_between $tracks($i) $y_lo $y_hi]
                } else {
                    set capacity [eco::count_between $tracks($i) $x_lo $x_hi]
                }
                set key $i,$column,$row
                if {[info exists blocked($key)]} {
                    set capacity [expr {max(0.0, $capacity - $blocked($key))}]
                }
                lappend values [format %.2f $capacity] \
                    [format %.2f [expr {[info exists used($key)] ? $used($key) : 0.0}]]
            }
            puts $channel [join $values "\t"]
        }
    }
    close $channel
}
