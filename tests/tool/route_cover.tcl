# Held wires over placed cells

source [file join [file dirname [info script]] common.tcl]
set out [file join $::env(TOOL_TEST_OUT) cover]
file mkdir $out

set block [eco::load_block [eco::read_block $::env(TOOL_TEST_BLOCK)]]
set block_db [ord::get_db_block]
set clone_master [[ord::get_db] findMaster XNOR2x1_ASAP7_75t_SL]

# Wires and vias of every net in a DEF: {net LAYER xlo ylo xhi yhi}, cut layers included
proc wiring_boxes {def_file} {
    set boxes {}
    dict for {name entry} [eco::def_entries [eco::def_section [eco::read_text $def_file] NETS]] {
        set words [eco::def_routing $entry]
        if {$words eq ""} {
            continue
        }
        foreach shape [eco::routing_shapes $words [eco::def_rule $entry]] {
            if {[lindex $shape 0] eq "rect"} {
                lappend boxes [list $name {*}[lrange $shape 1 end]]
                continue
            }
            lassign $shape -> via x y
            foreach box [[eco::find_via $via] getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} {
                    lappend boxes [list $name [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        }
    }
    return $boxes
}

# Bins of 1 um by layer: {LAYER column row} -> boxes
proc bin_boxes {boxes} {
    set bins [dict create]
    foreach box $boxes {
        lassign $box -> layer xlo ylo xhi yhi
        for {set column [expr {$xlo / 1000}]} {$column <= $xhi / 1000} {incr column} {
            for {set row [expr {$ylo / 1000}]} {$row <= $yhi / 1000} {incr row} {
                dict lappend bins [list $layer $column $row] $box
            }
        }
    }
    return $bins
}

proc overlaps {a b} {
    lassign $a xlo ylo xhi yhi
    lassign $b other_xlo other_ylo other_xhi other_yhi
    return [expr {$xlo < $other_xhi && $other_xlo < $xhi && $ylo < $other_yhi && $other_ylo < $yhi}]
}

# Signal pin and obstruction boxes of a master placed with its lower-left
# corner at x y, each grown by its layer's spacing: {PIN LAYER xlo ylo xhi yhi},
# PIN empty for an obstruction
proc cell_boxes {master orient x y} {
    set width [$master getWidth]
    set height [$master getHeight]
    set raw {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend raw [list [$mterm getName] $box]
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend raw [list "" $box]
    }
    set boxes {}
    foreach item $raw {
        lassign $item pin box
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xlo ylo xhi yhi
        switch -- $orient {
            R0 {}
            MX {
                lassign [list [expr {$height - $yhi}] [expr {$height - $ylo}]] ylo yhi
            }
            default {
                error "cell_boxes: orientation $orient"
            }
        }
        set space [$layer getSpacing]
        lappend boxes [list $pin [$layer getName] [expr {$x + $xlo - $space}] [expr {$y + $ylo - $space}] \
            [expr {$x + $xhi + $space}] [expr {$y + $yhi + $space}]]
    }
    return $boxes
}

# Nets whose wiring overlaps the cell boxes, leaving out each pin's own net
# and the nets in SKIP: net -> {PIN LAYER wire box}
proc crossing_nets {boxes bins pin_nets skip} {
    set found [dict create]
    foreach box $boxes {
        lassign $box pin layer xlo ylo xhi yhi
        set own [expr {$pin ne "" && [dict exists $pin_nets $pin] ? [dict get $pin_nets $pin] : ""}]
        for {set column [expr {$xlo / 1000}]} {$column <= $xhi / 1000} {incr column} {
            for {set row [expr {$ylo / 1000}]} {$row <= $yhi / 1000} {incr row} {
                set key [list $layer $column $row]
                if {![dict exists $bins $key]} {
                    continue
                }
                foreach wire [dict get $bins $key] {
                    set net [lindex $wire 0]
                    if {$net eq $own || $net in $skip || [dict exists $found $net]} {
                        continue
                    }
                    if {[overlaps [lrange $box 2 end] [lrange $wire 2 end]]} {
                        dict set found $net [list $pin $layer {*}[lrange $wire 2 end]]
                    }
                }
            }
        }
    }
    return $found
}

proc is_held {name} {
    return [eco::net_is_held [[ord::get_db_block] findNet $name]]
}

# collect rows and the cells on them, fill left out
set rows {}
foreach row [$block_db getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$box yMax]]
}
set standing [dict create]
foreach inst [$block_db getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    foreach row $rows {
        lassign $row row_y -> -> -> -> row_top
        if {$row_y < [$box yMax] && [$box yMin] < $row_top} {
            dict lappend standing $row_y [list [$box xMin] [$box xMax]]
        }
    }
}
proc free_span {y xlo xhi} {
    if {![dict exists $::standing $y]} {
        return 1
    }
    foreach span [dict get $::standing $y] {
        lassign $span other_xlo other_xhi
        if {$other_xlo < $xhi && $xlo < $other_xhi} {
            return 0
        }
    }
    return 1
}

# Legal spots for the clone master where one of its M2 shapes overlaps an M2
# wire of a net in TARGETS: {x y orient net}, nearest to x0 y0 first
proc find_spots {targets x0 y0} {
    global rows clone_master input_wiring
    set width [$clone_master getWidth]
    set spots {}
    foreach wire $input_wiring {
        lassign $wire net layer wire_xlo wire_ylo wire_xhi wire_yhi
        if {$layer ne "M2" || $net ni $targets} {
            continue
        }
        foreach row $rows {
            lassign $row row_y orient row_xlo row_xhi site row_top
            if {$row_top <= $wire_ylo || $row_y >= $wire_yhi || $orient ni {R0 MX}} {
                continue
            }
            foreach box [cell_boxes $clone_master $orient 0 $row_y] {
                lassign $box -> box_layer xlo ylo xhi yhi
                if {$box_layer ne "M2" || $ylo >= $wire_yhi || $wire_ylo >= $yhi} {
                    continue
                }
                # try the sites where the box overlaps the wire in x
                set first [expr {$row_xlo + $site * (($wire_xlo - $xhi - $row_xlo) / $site)}]
                for {set x $first} {$x + $xlo < $wire_xhi} {incr x $site} {
                    if {$x + $xhi <= $wire_xlo || $x < $row_xlo || $x + $width > $row_xhi
                            || ![free_span $row_y $x [expr {$x + $width}]]} {
                        continue
                    }
                    set distance [expr {abs($x - $x0) + abs($row_y - $y0)}]
                    lappend spots [list $distance $x $row_y $orient $net]
                }
            }
        }
    }
    set unique [dict create]
    foreach spot [lsort -integer -index 0 $spots] {
        dict set unique [lrange $spot 1 end] 1
    }
    return [dict keys $unique]
}

# Clone of ORIGINAL at a spot under a wire of a net in TARGETS, and taking
# over one load. ACCEPT judges the nets that the clone's shapes cross.
proc plan_clone {number original targets accept {away {}}} {
    global block_db clone_master wiring_bins
    set inst [$block_db findInst $original]
    set pin_nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set pin_nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
    }
    set output [$block_db findNet [dict get $pin_nets Y]]
    set loads [lmap iterm [$output getITerms] {
        expr {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch] ? $iterm : [continue]}
    }]
    if {[llength $loads] < 2} {
        return ""
    }
    set edited [dict values $pin_nets]
    lassign [$inst getLocation] x0 y0
    foreach spot [find_spots $targets $x0 $y0] {
        lassign $spot x y orient net
        if {$net in $edited} {
            continue
        }
        set boxes [cell_boxes $clone_master $orient $x $y]
        set cell_box [list $x $y [expr {$x + [$clone_master getWidth]}] [expr {$y + [$clone_master getHeight]}]]
        if {[llength $away] > 0 && [overlaps $cell_box $away]} {
            continue
        }
        set crossing [crossing_nets $boxes $wiring_bins $pin_nets $edited]
        if {![dict exists $crossing $net] || ![{*}$accept $crossing $net $cell_box]} {
            continue
        }

        # move the load nearest to the spot
        set load [lindex [lsort -integer -index 0 [lmap iterm $loads {
            lassign [[$iterm getInst] getLocation] load_x load_y
            list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm
        }]] 0 1]
        set load_pin [[$load getInst] getName]/[[$load getMTerm] getName]
        set clone eco_r1_c$number
        set new_net eco_r1_n$number
        set origin_y [expr {$orient eq "MX" ? $y + [$clone_master getHeight] : $y}]
        set area [format %.4f [expr {[$clone_master getWidth] * [$clone_master getHeight] / 1e6}]]
        set text "# change $number kind=clone purpose=setup target={$load_pin} depends= area_um2=$area\n"
        append text "odb::dbNet_create \[ord::get_db_block\] {$new_net}\n"
        append text "make_instance {$clone} [$clone_master getName]\n"
        append text "place_inst -name {$clone} -origin {[eco::um $x] [eco::um $origin_y]} -orientation $orient -status PLACED\n"
        append text "connect_pin {[dict get $pin_nets A]} {$clone/A}\n"
        append text "connect_pin {[dict get $pin_nets B]} {$clone/B}\n"
        append text "disconnect_pin {[$output getName]} {$load_pin}\n"
        append text "connect_pin {$new_net} {$clone/Y}\n"
        append text "connect_pin {$new_net} {$load_pin}\n"
        return [dict create text $text net $net crossing $crossing cell_box $cell_box \
            edited [concat $edited $new_net] x $x y $y orient $orient original $original]
    }
    return ""
}

# A spot for the signal case crosses signal nets only, with no clock or
# dont-touch wire anywhere on the cell.
proc signal_only {crossing net cell_box} {
    foreach name [dict keys $crossing] {
        if {[is_held $name]} {
            return 0
        }
    }
    return 1
}

# read the input wiring and sort the nets
set input_def [dict get $block def]
set input_wiring [wiring_boxes $input_def]
set wiring_bins [bin_boxes $input_wiring]
set signal_nets {}
set clock_nets {}
foreach net [$block_db getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [$net getName]
    } elseif {![$net isDoNotTouch]} {
        lappend signal_nets [$net getName]
    }
}
set originals {}
foreach inst [$block_db getInsts] {
    if {[string match XNOR2x*_ASAP7_75t_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend originals [$inst getName]
    }
}
puts "test: [llength $originals] XNOR2 cells to clone, [llength $clock_nets] clock nets"

# case 1: a clone under a signal wire
puts "test: spot under a signal wire"
set signal_case ""
foreach original [lsort $originals] {
    set signal_case [plan_clone 1 $original $signal_nets signal_only]
    if {$signal_case ne ""} {
        break
    }
}
check spot_signal_found {$signal_case ne ""}
if {$signal_case eq ""} {
    finish
}
set signal_net [dict get $signal_case net]
puts "clone of [dict get $signal_case original] at [eco::um [dict get $signal_case x]] [eco::um [dict get $signal_case y]]\
    [dict get $signal_case orient] under $signal_net: [dict get $signal_case crossing $signal_net]"
puts "crossed nets: [dict keys [dict get $signal_case crossing]]"

# case 2: a clone under a clock wire. It and the clock wires it crosses are
# kept 2 um from the first clone, so that the withdrawal of this change has
# no reason to take the first one with it.
puts "test: spot under a clock wire"
lassign [dict get $signal_case cell_box] xlo ylo xhi yhi
set away [list [expr {$xlo - 2000}] [expr {$ylo - 2000}] [expr {$xhi + 2000}] [expr {$yhi + 2000}]]
proc clock_clear {crossing net cell_box} {
    global away
    foreach name [dict keys $crossing] {
        if {[is_held $name] && [overlaps [lrange [dict get $crossing $name] 2 end] $away]} {
            return 0
        }
    }
    return [is_held $net]
}
set clock_case ""
foreach original [lsort $originals] {
    if {$original eq [dict get $signal_case original]} {
        continue
    }
    set clock_case [plan_clone 2 $original $clock_nets clock_clear $away]
    if {$clock_case ne ""} {
        break
    }
}
check spot_clock_found {$clock_case ne ""}
if {$clock_case eq ""} {
    finish
}
set clock_net [dict get $clock_case net]
puts "clone of [dict get $clock_case original] at [eco::um [dict get $clock_case x]] [eco::um [dict get $clock_case y]]\
    [dict get $clock_case orient] under $clock_net: [dict get $clock_case crossing $clock_net]"
puts "crossed nets: [dict keys [dict get $clock_case crossing]]"

# write and apply both clones
set changes [file join $out changes.tcl]
eco::write_text $changes "# elster-eco change list 1\n# design gcd round 1\n[dict get $signal_case text][dict get $clock_case text]"
puts [eco::read_text $changes]
set result [eco::apply_changes $changes]
check cover_applied {[dict get $result applied] eq {1 2}} [dict get $result withdrawn]

# check that the placed clones cross the wires found above
proc placed_boxes {name} {
    set inst [[ord::get_db_block] findInst $name]
    set boxes {}
    set pin_nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] ne "NULL"} {
            dict set pin_nets $pin [[$iterm getNet] getName]
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            set space [$layer getSpacing]
            lappend boxes [list $pin [$layer getName] [expr {[$rect xMin] - $space}] [expr {[$rect yMin] - $space}] \
                [expr {[$rect xMax] + $space}] [expr {[$rect yMax] + $space}]]
        }
    }
    lassign [$inst getLocation] x y
    foreach box [cell_boxes [$inst getMaster] [$inst getOrient] $x $y] {
        if {[lindex $box 0] eq ""} {
            lappend boxes $box
        }
    }
    return [list $boxes $pin_nets]
}
lassign [placed_boxes eco_r1_c1] boxes pin_nets
set before [crossing_nets $boxes $wiring_bins $pin_nets {}]
check cover_signal_wire_crosses {[dict exists $before $signal_net]} [dict keys $before]
lassign [placed_boxes eco_r1_c2] boxes pin_nets
check cover_clock_wire_crosses {[dict exists [crossing_nets $boxes $wiring_bins $pin_nets {}] $clock_net]}

# route the edited nets with the rest held
puts "test: held route"
set routed [eco::route_edited $block [file join $out route] $changes]
set covered [expr {[dict exists $routed covered] ? [dict get $routed covered] : {}}]
set withdrawn [dict get $routed withdrawn]
puts "covered: $covered"
puts "withdrawn: $withdrawn, attempts [dict get $routed attempts]"
set routed_def [file join $out route gcd.def]
write_def $routed_def
set routed_wiring [wiring_boxes $routed_def]

# case 1: the signal net is routed again around the clone
check cover_signal_covered {$signal_net in $covered} $covered
check cover_signal_kept {![dict exists $withdrawn 1] && [$block_db findInst eco_r1_c1] ne "NULL"} $withdrawn
lassign [placed_boxes eco_r1_c1] boxes pin_nets
set after [crossing_nets $boxes [bin_boxes $routed_wiring] $pin_nets {}]
check cover_no_wire_on_clone {[dict size $after] == 0} $after

# check that covered and edited nets reach every pin
set entries [eco::def_entries [eco::def_section [eco::read_text $routed_def] NETS]]
set open {}
foreach name [lsort -unique [concat $covered [dict get $signal_case edited]]] {
    set shapes {}
    if {[dict exists $entries $name]} {
        set shapes [eco::routing_shapes [eco::def_routing [dict get $entries $name]] [eco::def_rule [dict get $entries $name]]]
    }
    set apart [eco::open_terminals [$block_db findNet $name] $shapes]
    if {[llength $apart] > 0} {
        lappend open $name $apart
    }
}
check cover_nets_connected {[llength $open] == 0} $open

# case 2: the clock wire stays and the clone goes
check cover_clock_withdrawn {[dict exists $withdrawn 2] && [dict get $withdrawn 2] eq "route_failure"} $withdrawn
check cover_clock_clone_removed {[$block_db findInst eco_r1_c2] eq "NULL"}
check cover_clock_not_covered {$clock_net ni $covered}
set start [net_routes $input_def]
set end [net_routes $routed_def]
check cover_clock_wiring_kept {[dict get $end $clock_net] eq [dict get $start $clock_net]}
set list [eco::read_changes [file join $out route changes.tcl]]
check cover_list_reduced {[lmap change $list {dict get $change number}] eq {1}}
finish
