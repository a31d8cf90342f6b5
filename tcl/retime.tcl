# Re-time after changes

# The extracted SPEF on every net, then the rc estimate on the edited ones.
proc eco::estimate_edited {block nets} {
    variable scene_parasitics
    variable current_spef
    variable estimated_nets

    # Start the estimator once. Its first full estimate replaces every SPEF
    # value, and the SPEF is read again below.
    if {!$scene_parasitics} {
        est::set_parasitics_src placement
        estimate_parasitics -placement
        set scene_parasitics 1
    }
    dict for {corner file} $current_spef {
        eco::read_spef_file $corner $file
    }

    # A clock net keeps its extracted parasitics, because the estimate moves
    # every sink on it by several ps against the tree that the router keeps.
    # A sink that a clock move put on it then sees no wire to its pin.
    set estimated {}
    foreach name $nets {
        set db_net [[ord::get_db_block] findNet $name]
        if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} {
            continue
        }
        set net [sta::find_net [eco::unescape $name]]
        if {$net eq "NULL"} {
            error "elster-eco: re-time: edited net $name is not in the design"
        }
        est::estimate_parasitic_net $net
        lappend estimated $name
    }
    set estimated_nets $estimated
}

namespace eval eco {
    # {scene edge ...} disabled by the last re-time
    variable disabled_edges {}
}

proc eco::has_output_arcs {cell_name} {
    variable output_arc_cells
    if {![info exists output_arc_cells($cell_name)]} {
        set found 0
        set cell [sta::find_liberty_cell $cell_name]
        if {$cell ne "NULL"} {
            foreach arc_set [$cell timing_arc_sets] {
                set from [$arc_set from]
                if {$from ne "NULL" && [sta::liberty_port_direction $from] eq "output"} {
                    set found 1
                    break
                }
            }
        }
        set output_arc_cells($cell_name) $found
    }
    return $output_arc_cells($cell_name)
}

# Disable the edges that replace_cell leaves behind. When a full or half
# adder's cell is replaced by one with other arcs (RVT to LVT or SLVT, since
# the FF RVT library has extra arcs), the timer keeps the old cell's edges
# between two outputs (CON to SN) beside the new ones, and the old delays
# win. An old edge is disabled, in every scene, where a new edge joins the
# same pins. The choice is made again at every re-time, so an undone change
# gets its edges back.
proc eco::disable_stale_output_edges {block} {
    variable disabled_edges
    foreach {scene edge} $disabled_edges {
        sta::set_cmd_scene [sta::find_scene $scene]
        catch {unset_disable_timing $edge}
    }
    set disabled_edges {}

    set stale {}
    foreach db_inst [[ord::get_db_block] getInsts] {
        if {![eco::has_output_arcs [[$db_inst getMaster] getName]]} {
            continue
        }
        set inst [sta::find_instance [eco::unescape [$db_inst getName]]]
        if {$inst eq "NULL"} {
            continue
        }
        set cell [[$inst liberty_cell] name]
        set groups {}
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            foreach edge [get_timing_edges -from $pin] {
                set to [$edge to_pin]
                if {[$to instance] ne $inst} {
                    continue
                }
                set arc [lindex [$edge timing_arcs] 0]
                set current [expr {[[[$arc from] cell] name] eq $cell}]
                dict lappend groups "$pin $to" [list $edge $current]
            }
        }
        dict for {pair edges} $groups {
            set fresh [llength [lsearch -all -index 1 $edges 1]]
            if {$fresh == 0 || $fresh == [llength $edges]} {
                continue
            }
            foreach entry $edges {
                if {![lindex $entry 1]} {
                    lappend stale [lindex $entry 0]
                }
            }
        }
    }
    foreach scene [eco::scene_names $block] {
        sta::set_cmd_scene [sta::find_scene $scene]
        foreach edge $stale {
            set_disable_timing $edge
            lappend disabled_edges $scene $edge
        }
    }
    eco::select_mode $block [lindex [dict get $block modes] 0]
    return [llength $stale]
}

proc eco::write_timing {block dir} {
    set scenes [eco::scene_names $block]
    set columns pin
    foreach scene $scenes {
        lappend columns setup_slack.$scene hold_slack.$scene
    }
    set channel [eco::table $dir timing $columns]
    set names {}
    foreach pin [eco::check_endpoints] {
        lappend names [list [eco::db_pin_name $pin] $pin]
    }
    foreach entry [lsort -index 0 $names] {
        lassign $entry name pin
        set slacks [eco::pin_slacks $pin]
        set row [list $name]
        foreach scene $scenes {
            foreach check {setup hold} {
                if {[dict exists $slacks $scene,$check]} {
                    lappend row [eco::ps [dict get $slacks $scene,$check]]
                } else {
                    lappend row -
                }
            }
        }
        puts $channel [join $row "\t"]
    }
    close $channel
}

# Slew and capacitance violations in every scene, and their counts.
proc eco::write_electrical {block dir} {
    set channel [eco::table $dir electrical {pin scene kind value limit}]
    set counts {}
    foreach scene [eco::scene_names $block] {
        foreach kind {slew cap} {
            set violations [eco::limit_report $kind $scene 1]
            dict set counts $scene $kind [dict size $violations]
            foreach timer_name [lsort [dict keys $violations]] {
                lassign [dict get $violations $timer_name] value limit
                set pin [sta::find_pin $timer_name]
                set name $timer_name
                if {$pin ne "NULL"} {
                    set name [eco::db_pin_name $pin]
                }
                puts $channel [join [list $name $scene $kind $value $limit] "\t"]
            }
        }
    }
    close $channel
    return $counts
}

proc eco::write_figures {block dir electrical} {
    set channel [eco::table $dir figures {scene figure value}]
    foreach scene [eco::scene_names $block] {
        set object [eco::scene_object $scene]
        foreach {check min_max} {setup max hold min} {
            set worst [sta::worst_slack_scene $object $min_max]
            if {$worst > 0} {
                set worst 0.0
            }
            puts $channel "$scene\t${check}_wns\t[eco::ps $worst]"
            puts $channel "$scene\t${check}_tns\t[eco::ps [sta::total_negative_slack_scene_cmd $object $min_max]]"
            puts $channel "$scene\t${check}_violators\t[eco::violators $scene $min_max]"
        }
        puts $channel "$scene\tslew_violators\t[dict get $electrical $scene slew]"
        puts $channel "$scene\tcap_violators\t[dict get $electrical $scene cap]"
    }
    close $channel
}

# Endpoints below zero slack in one scene.
proc eco::violators {scene min_max} {
    variable infinity
    set count 0
    foreach end [find_timing_paths -scenes $scene -path_delay $min_max -slack_max 0 \
            -group_path_count 100000000 -endpoint_path_count 1] {
        set slack [$end slack]
        if {$slack < 0 && abs($slack) < $infinity * 1e-12} {
            incr count
        }
    }
    return $count
}

proc eco::retime {block dir args} {
    set edited {}
    foreach {option value} $args {
        switch -- $option {
            -edited {set edited $value}
            default {error "elster-eco: eco::retime: unknown option $option"}
        }
    }
    file mkdir $dir

    # Nets estimated by an earlier pass get their SPEF back even when this
    # pass edits none.
    variable estimated_nets
    if {[llength $edited] > 0 || [llength $estimated_nets] > 0} {
        eco::step "estimate [llength $edited] edited nets" {
            eco::estimate_edited $block $edited
        }
    }
    eco::step "disable stale edges" {
        eco::disable_stale_output_edges $block
    }
    eco::step "update timing" {
        sta::find_requireds
    }
    eco::step "write timing.tsv" {
        eco::write_timing $block $dir
    }
    eco::step "write electrical.tsv" {
        set electrical [eco::write_electrical $block $dir]
    }
    eco::step "write figures.tsv" {
        eco::write_figures $block $dir $electrical
    }
}
