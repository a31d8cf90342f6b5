# ECO route

namespace eval eco {
    variable route_keywords {ROUTED FIXED COVER NOSHIELD}
    variable tcl_dir [file dirname [file normalize [info script]]]
    variable route_threads 4

    # Detailed route iterations of a held route. Edited nets settle within
    # the first iterations. Later ones work large stubborn tiles for minutes
    # each, so a failure is released or withdrawn rather than left to the
    # router's full 64.
    variable route_end_iteration 6
}

proc eco::read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc eco::write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Body of a DEF section such as NETS or VIAS, or ""
proc eco::def_section {text name} {
    if {![regexp -indices -line "^$name \\d+ ;\\s*$" $text head]} {
        return ""
    }
    set start [expr {[lindex $head 1] + 1}]
    if {![regexp -indices -line -start $start "^END $name\\s*$" $text tail]} {
        error "DEF section $name has no end"
    }
    return [string range $text $start [lindex $tail 0]-1]
}

# Text before DIEAREA: version, dividers, design and units
proc eco::def_header {text} {
    set at [string first "\nDIEAREA" $text]
    if {$at < 0} {
        error "DEF has no DIEAREA"
    }
    return [string range $text 0 $at]
}

# Entries of a DEF section: name and the whole entry up to its semicolon
proc eco::def_entries {body} {
    set entries {}
    set name ""
    set lines {}
    foreach line [split $body "\n"] {
        if {[regexp {^\s*-\s+(\S+)} $line -> next]} {
            set name $next
            set lines [list $line]
        } elseif {$name ne ""} {
            lappend lines $line
        } else {
            continue
        }
        if {[regexp {;\s*$} $line]} {
            dict set entries $name [join $lines "\n"]
            set name ""
        }
    }
    return $entries
}

# Routing statements of a NETS entry, from its first + ROUTED to its end
proc eco::def_routing {entry} {
    variable route_keywords
    set words [regexp -all -inline {\S+} [string trimright $entry " ;\n"]]
    set start -1
    for {set i 0} {$i < [llength $words] - 1} {incr i} {
        if {[lindex $words $i] eq "+" && [lindex $words $i+1] in $route_keywords} {
            set start $i
            break
        }
    }
    if {$start < 0} {
        return ""
    }
    set end [llength $words]
    for {set i [expr {$start + 2}]} {$i < [llength $words] - 1} {incr i} {
        if {[lindex $words $i] eq "+" && [lindex $words $i+1] ni $route_keywords} {
            set end $i
            break
        }
    }
    return [lrange $words $start $end-1]
}

proc eco::def_rule {entry} {
    if {[regexp {\+\s+NONDEFAULTRULE\s+(\S+)} $entry -> rule]} {
        return $rule
    }
    return ""
}

# Wire width on a layer under a non-default rule, or the layer's own
proc eco::wire_width {layer rule} {
    if {$rule ne ""} {
        set block [ord::get_db_block]
        set ndr [$block findNonDefaultRule $rule]
        if {$ndr eq "NULL"} {
            set ndr [[ord::get_db_tech] findNonDefaultRule $rule]
        }
        if {$ndr ne "NULL"} {
            set layer_rule [$ndr getLayerRule $layer]
            if {$layer_rule ne "NULL"} {
                return [$layer_rule getWidth]
            }
        }
    }
    return [$layer getWidth]
}

proc eco::find_via {name} {
    set via [[ord::get_db_tech] findVia $name]
    if {$via eq "NULL"} {
        set via [[ord::get_db_block] findVia $name]
    }
    if {$via eq "NULL"} {
        error "unknown via $name"
    }
    return $via
}

# Shapes of DEF routing words: {rect LAYER xlo ylo xhi yhi} and {via NAME x y}
proc eco::routing_shapes {words rule} {
    set tech [ord::get_db_tech]
    set shapes {}
    set i 0
    set count [llength $words]
    set layer ""
    set taper 0
    while {$i < $count} {
        set word [lindex $words $i]

        # new path: + ROUTED LAYER or NEW LAYER
        if {$word eq "+" || $word eq "NEW"} {
            if {$word eq "+"} {
                incr i
            }
            incr i
            set layer [$tech findLayer [lindex $words $i]]
            if {$layer eq "NULL"} {
                error "unknown layer [lindex $words $i]"
            }
            set taper 0
            set point {}
            incr i
            continue
        }
        switch -- $word {
            TAPER {
                set taper 1
                incr i
                continue
            }
            TAPERRULE - STYLE - MASK {
                incr i 2
                continue
            }
            RECT {
                lassign [lrange $words $i+2 $i+5] dx1 dy1 dx2 dy2
                lassign $point x y
                lappend shapes [list rect [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                    [expr {$x + $dx2}] [expr {$y + $dy2}]]
                incr i 7
                continue
            }
            VIRTUAL {
                set point [list [lindex $words $i+2] [lindex $words $i+3] -1]
                incr i 5
                continue
            }
            ( {
                # point with optional extension
                set end [lsearch -start $i -exact $words )]
                set values [lrange $words $i+1 $end-1]
                lassign $point last_x last_y
                set x [lindex $values 0]
                set y [lindex $values 1]
                if {$x eq "*"} {
                    set x $last_x
                }
                if {$y eq "*"} {
                    set y $last_y
                }
                set ext [expr {[llength $values] > 2 ? [lindex $values 2] : -1}]
                if {$point ne ""} {
                    set width [eco::wire_width $layer [expr {$taper ? "" : $rule}]]
                    lappend shapes [eco::segment_rect $layer $point [list $x $y $ext] $width]
                }
                set point [list $x $y $ext]
                set i [expr {$end + 1}]
                continue
            }
        }

        # via at the current point, then the path goes on in the other layer
        set via [eco::find_via $word]
        lassign $point x y
        lappend shapes [list via $word $x $y]
        if {[$via getBottomLayer] eq $layer} {
            set layer [$via getTopLayer]
        } else {
            set layer [$via getBottomLayer]
        }
        incr i
        if {[lindex $words $i] in {N S E W FN FS FE FW}} {
            incr i
        }
    }
    return $shapes
}

proc eco::segment_rect {layer from to width} {
    lassign $from x1 y1 ext1
    lassign $to x2 y2 ext2
    set half [expr {$width / 2}]
    if {$ext1 < 0} {
        set ext1 $half
    }
    if {$ext2 < 0} {
        set ext2 $half
    }
    if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
    }
    if {$y1 == $y2} {
        return [list rect [$layer getName] [expr {$x1 - $ext1}] [expr {$y1 - $half}] \
            [expr {$x2 + $ext2}] [expr {$y1 + $half}]]
    }
    return [list rect [$layer getName] [expr {$x1 - $half}] [expr {$y1 - $ext1}] \
        [expr {$x1 + $half}] [expr {$y2 + $ext2}]]
}

# Metal boxes of a via placed at x y: {LAYER xlo ylo xhi yhi} for its bottom and top layers
proc eco::via_metal {name x y} {
    set via [eco::find_via $name]
    set boxes {}
    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        set xlo ""
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne $layer} {
                continue
            }
            if {$xlo eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xlo ylo xhi yhi
            } else {
                set xlo [expr {min($xlo, [$box xMin])}]
                set ylo [expr {min($ylo, [$box yMin])}]
                set xhi [expr {max($xhi, [$box xMax])}]
                set yhi [expr {max($yhi, [$box yMax])}]
            }
        }
        lappend boxes [list [$layer getName] [expr {$x + $xlo}] [expr {$y + $ylo}] \
            [expr {$x + $xhi}] [expr {$y + $yhi}]]
    }
    return $boxes
}

# Special wires of one held net: its routing, box by box
proc eco::make_held {net shapes} {
    set tech [ord::get_db_tech]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape -> name x y
            odb::dbSBox_create $swire [eco::find_via $name] $x $y STRIPE
            continue
        }
        lassign $shape -> layer xlo ylo xhi yhi

        # The router reads a box as a centre line and a width, so the
        # width must be even. An odd one is widened by one unit.
        set dx [expr {$xhi - $xlo}]
        set dy [expr {$yhi - $ylo}]
        if {$dy % 2 == 0 && ($dx % 2 != 0 || $dx >= $dy)} {
            set direction $odb::dbSBox_HORIZONTAL
        } elseif {$dx % 2 == 0} {
            set direction $odb::dbSBox_VERTICAL
        } else {
            incr yhi
            set direction $odb::dbSBox_HORIZONTAL
        }
        odb::dbSBox_create $swire [$tech findLayer $layer] $xlo $ylo $xhi $yhi STRIPE $direction
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

# Terminal shapes of a net: {LAYER xlo ylo xhi yhi} for each pin shape
proc eco::terminal_shapes {net} {
    set terminals {}
    foreach iterm [$net getITerms] {
        set boxes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend terminals [list [$iterm getName] $boxes]
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend terminals [list [$bterm getName] $boxes]
    }
    return $terminals
}

# Terminals of a routed net that its wires leave apart, or "" when it is whole
proc eco::open_terminals {net shapes} {
    set terminals [eco::terminal_shapes $net]
    if {[llength $terminals] < 2} {
        return ""
    }

    # nodes: metal boxes, each tagged with its group
    set boxes {}
    set group {}
    set links {}
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape -> name x y
            set first [llength $boxes]
            lappend boxes {*}[eco::via_metal $name $x $y]
            lappend links [list $first [expr {$first + 1}]]
        } else {
            lappend boxes [lrange $shape 1 end]
        }
    }
    set terminal_of {}
    foreach terminal $terminals {
        lassign $terminal name pin_boxes
        set first [llength $boxes]
        lappend boxes {*}$pin_boxes
        for {set i $first} {$i < [llength $boxes]} {incr i} {
            dict set terminal_of $i $name
            if {$i > $first} {
                lappend links [list $first $i]
            }
        }
        if {[llength $pin_boxes] == 0} {
            return [list $name]
        }
    }
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
        set parent($i) $i
    }

    # join touching boxes on one layer
    foreach link $links {
        eco::union parent {*}$link
    }
    # sweep the boxes in order of their left edge
    set order [lsort -integer -index 1 [lmap i [lsearch -all $boxes *] {list $i [lindex $boxes $i 1]}]]
    set sorted [lmap entry $order {lindex $entry 0}]
    for {set a 0} {$a < $count} {incr a} {
        set i [lindex $sorted $a]
        lassign [lindex $boxes $i] layer xlo ylo xhi yhi
        for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
            set j [lindex $sorted $b]
            lassign [lindex $boxes $j] other_layer other_xlo other_ylo other_xhi other_yhi
            if {$other_xlo > $xhi} {
                break
            }
            if {$layer eq $other_layer && $ylo <= $other_yhi && $other_ylo <= $yhi} {
                eco::union parent $i $j
            }
        }
    }

    # terminals outside the first terminal's group
    set root ""
    set apart {}
    dict for {i name} $terminal_of {
        set this [eco::find_root parent $i]
        if {$root eq ""} {
            set root $this
        } elseif {$this ne $root && $name ni $apart} {
            lappend apart $name
        }
    }
    return $apart
}

proc eco::find_root {parent_name i} {
    upvar 1 $parent_name parent
    while {$parent($i) != $i} {
        set parent($i) $parent($parent($i))
        set i $parent($i)
    }
    return $i
}

proc eco::union {parent_name i j} {
    upvar 1 $parent_name parent
    set a [eco::find_root parent $i]
    set b [eco::find_root parent $j]
    if {$a != $b} {
        set parent($a) $b
    }
}

# Markers of the router's report: {type {nets} layer xlo ylo xhi yhi} in DBU
proc eco::read_markers {file} {
    if {![file exists $file]} {
        return {}
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set markers {}
    set pattern {violation type: ([^\n]*)\s+srcs:([^\n]*)\s+(?:comment:[^\n]*\s+)?bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)}
    foreach {-> type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern [eco::read_text $file]] {
        set nets {}
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name]} {
                lappend nets $name
            }
        }
        lappend markers [list [string trim $type] $nets $layer \
            [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
            [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]]
    }
    return $markers
}

proc eco::seconds_since {start} {
    return [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Scratch session: route the listed nets of a patched DEF with every other
# net held as special wires, check them, and write routed.def and result.tcl.
proc eco::held_route_session {settings_file} {
    set settings [eco::read_text $settings_file]
    set dir [dict get $settings dir]
    set route_nets [dict get $settings nets]
    set times {}
    set result [dict create status ok error "" markers {} opens {} release {} times {}]

    # load the patched block
    set start [clock milliseconds]
    foreach lef [dict get $settings lef] {
        read_lef $lef
    }
    read_def [dict get $settings def]
    set block [ord::get_db_block]
    dict set times load [eco::seconds_since $start]

    # The router reports no short between two fixed objects, so a held wire
    # across a pin or obstruction of a placed or resized cell must be found
    # here. Such a net is routed again, or fails the route where it cannot be
    # released.
    set start [clock milliseconds]
    set cell_bins [eco::cell_shape_bins [expr {[dict exists $settings cells] ? [dict get $settings cells] : {}}]]
    set covered {}
    set blocked {}

    # hold every other routed net
    set text [eco::read_text [dict get $settings def]]
    set held {}
    set held_count 0
    set routing [dict create]
    foreach name $route_nets {
        dict set routing $name 1
    }
    dict for {name entry} [eco::def_entries [eco::def_section $text NETS]] {
        if {[dict exists $routing $name]} {
            continue
        }
        set words [eco::def_routing $entry]
        set net [$block findNet $name]
        if {$words eq "" || $net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set shapes [eco::routing_shapes $words [eco::def_rule $entry]]
        set crossing [eco::crossing_shape $shapes $cell_bins]
        if {$crossing ne ""} {
            if {![eco::net_is_held $net]} {
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
                lappend covered $name
                continue
            }
            lappend blocked [list Short [list $name] {*}$crossing]
        }
        eco::make_held $net $shapes
        incr held_count
        if {![eco::net_is_held $net]} {
            dict set held $name [lmap shape $shapes {
                expr {[lindex $shape 0] eq "rect" ? [lrange $shape 2 end] : [continue]}
            }]
        }
    }
    unset text
    dict set times hold [eco::seconds_since $start]
    set route_nets [concat $route_nets $covered]
    dict set result covered $covered
    puts "elster-eco: route: holding $held_count nets, routing [llength $route_nets]"
    if {[llength $covered] > 0} {
        puts "elster-eco: route: [llength $covered] unedited nets cross placed or resized cells and are routed again: [lrange $covered 0 9]"
    }
    if {[llength $blocked] > 0} {
        puts "elster-eco: route: [llength $blocked] clock or dont-touch wires cross placed or resized cells"
    }

    # global and detailed route
    set bottom [dict get $settings bottom]
    set top [dict get $settings top]
    set start [clock milliseconds]
    set_routing_layers -signal $bottom-$top -clock [dict get $settings clock_bottom]-$top
    if {[catch {global_route -allow_congestion} message]} {
        dict set result status failed
        dict set result error "global route: $message"
    }
    dict set times global_route [eco::seconds_since $start]
    set start [clock milliseconds]
    set drc [file join $dir drc.rpt]
    if {[dict get $result status] eq "ok"
            && [catch {detailed_route -droute_end_iter [dict get $settings end_iteration] \
                -output_drc $drc -verbose 1} message]} {
        dict set result status failed
        dict set result error "detailed route: $message"
    }
    dict set times detailed_route [eco::seconds_since $start]

    # write the routed nets and check them
    set start [clock milliseconds]
    write_def [file join $dir routed.def]
    if {[dict get $result status] eq "ok"} {
        set markers [concat [eco::read_markers $drc] $blocked]
        dict set result markers $markers
        set entries [eco::def_entries [eco::def_section [eco::read_text [file join $dir routed.def]] NETS]]
        set opens {}
        foreach name $route_nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                continue
            }
            set shapes {}
            if {[dict exists $entries $name]} {
                set shapes [eco::routing_shapes [eco::def_routing [dict get $entries $name]] \
                    [eco::def_rule [dict get $entries $name]]]
            }
            set apart [eco::open_terminals $net $shapes]
            if {[llength $apart] > 0} {
                dict set opens $name $apart
            }
        }
        dict set result opens $opens

        # held nets in the gcells around each failure, to release
        if {[llength $markers] > 0 || [dict size $opens] > 0} {
            dict set result release [eco::release_candidates $held $markers $opens]
        }
    }
    dict set times check [eco::seconds_since $start]
    dict set result times $times
    eco::write_text [file join $dir result.tcl] $result
}

# Pin and obstruction shapes of cells, each grown by its layer's spacing,
# in bins of about 2 um: {LAYER column row} -> {xlo ylo xhi yhi ...}
proc eco::cell_shape_bins {names} {
    variable shape_bin
    set block [ord::get_db_block]
    set shape_bin [expr {2 * [$block getDbUnitsPerMicron]}]
    set bins [dict create]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set boxes {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                lappend boxes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }

        # obstructions, in the cell's orientation
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        set origin [$inst getBBox]
        set x0 [$origin xMin]
        set y0 [$origin yMin]
        set orient [$inst getOrient]
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xlo ylo xhi yhi
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $xhi}] [expr {$width - $xlo}]] xlo xhi
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $yhi}] [expr {$height - $ylo}]] ylo yhi
            }
            if {$orient ni {R0 MX MY R180}} {
                error "cell $name has orientation $orient, which the route check does not handle"
            }
            lappend boxes [list $layer [expr {$x0 + $xlo}] [expr {$y0 + $ylo}] [expr {$x0 + $xhi}] [expr {$y0 + $yhi}]]
        }

        foreach box $boxes {
            lassign $box layer xlo ylo xhi yhi
            set space [$layer getSpacing]
            set grown [list [expr {$xlo - $space}] [expr {$ylo - $space}] [expr {$xhi + $space}] [expr {$yhi + $space}]]
            eco::bin_box bins [$layer getName] $grown
        }
    }
    return $bins
}

proc eco::bin_box {bins_name layer box} {
    variable shape_bin
    upvar $bins_name bins
    lassign $box xlo ylo xhi yhi
    for {set column [expr {$xlo / $shape_bin}]} {$column <= $xhi / $shape_bin} {incr column} {
        for {set row [expr {$ylo / $shape_bin}]} {$row <= $yhi / $shape_bin} {incr row} {
            dict lappend bins [list $layer $column $row] $box
        }
    }
}

# Overlap of the first routing shape that crosses a binned cell shape:
# {LAYER xlo ylo xhi yhi}, or ""
proc eco::crossing_shape {shapes bins} {
    variable shape_bin
    if {[dict size $bins] == 0} {
        return ""
    }
    foreach shape $shapes {
        if {[lindex $shape 0] eq "rect"} {
            set boxes [list [lrange $shape 1 end]]
        } else {
            set boxes [eco::via_boxes {*}[lrange $shape 1 end]]
        }
        foreach box $boxes {
            lassign $box layer xlo ylo xhi yhi
            for {set column [expr {$xlo / $shape_bin}]} {$column <= $xhi / $shape_bin} {incr column} {
                for {set row [expr {$ylo / $shape_bin}]} {$row <= $yhi / $shape_bin} {incr row} {
                    set key [list $layer $column $row]
                    if {![dict exists $bins $key]} {
                        continue
                    }
                    foreach cell [dict get $bins $key] {
                        lassign $cell cell_xlo cell_ylo cell_xhi cell_yhi
                        if {$xlo < $cell_xhi && $cell_xlo < $xhi && $ylo < $cell_yhi && $cell_ylo < $yhi} {
                            return [list $layer [expr {max($xlo, $cell_xlo)}] [expr {max($ylo, $cell_ylo)}] \
                                [expr {min($xhi, $cell_xhi)}] [expr {min($yhi, $cell_yhi)}]]
                        }
                    }
                }
            }
        }
    }
    return ""
}

# Every box of a via placed at x y, cut layer included: {LAYER xlo ylo xhi yhi}
proc eco::via_boxes {name x y} {
    set boxes {}
    foreach box [[eco::find_via $name] getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# Held nets whose wires cross the gcells around a marker or an open net
proc eco::release_candidates {held markers opens} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set step 0
    if {$grid ne "NULL"} {
        set xs [$grid getGridX]
        if {[llength $xs] > 1} {
            set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
        }
    }
    if {$step <= 0} {
        set step [expr {15 * [[[ord::get_db_tech] findRoutingLayer 2] getPitch]}]
    }

    # failing regions, one gcell wider on every side
    set regions {}
    foreach marker $markers {
        lassign $marker -> -> -> xlo ylo xhi yhi
        lappend regions [list [expr {$xlo - $step}] [expr {$ylo - $step}] [expr {$xhi + $step}] [expr {$yhi + $step}]]
    }
    dict for {name apart} $opens {
        foreach terminal [eco::terminal_shapes [$block findNet $name]] {
            foreach box [lindex $terminal 1] {
                lassign $box -> xlo ylo xhi yhi
                lappend regions [list [expr {$xlo - $step}] [expr {$ylo - $step}] [expr {$xhi + $step}] [expr {$yhi + $step}]]
            }
        }
    }

    set release {}
    dict for {name boxes} $held {
        foreach box $boxes {
            lassign $box xlo ylo xhi yhi
            foreach region $regions {
                lassign $region rxlo rylo rxhi ryhi
                if {$xlo < $rxhi && $rxlo < $xhi && $ylo < $ryhi && $rylo < $yhi} {
                    lappend release $name
                    break
                }
            }
            if {[lindex $release end] eq $name} {
                break
            }
        }
    }
    return $release
}

# Load the routing of NAMES from a DEF into the session's block. Their
# present wires are dropped first, and vias the block lacks are added.
proc eco::splice_routing {def_file names dir} {
    set block [ord::get_db_block]
    set text [eco::read_text $def_file]
    set entries [eco::def_entries [eco::def_section $text NETS]]

    # vias that the block does not have yet
    set vias {}
    dict for {name entry} [eco::def_entries [eco::def_section $text VIAS]] {
        if {[[ord::get_db_tech] findVia $name] eq "NULL" && [$block findVia $name] eq "NULL"} {
            lappend vias $entry
        }
    }

    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {![dict exists $entries $name]} {
            continue
        }
        set words [eco::def_routing [dict get $entries $name]]
        if {$words ne ""} {
            lappend nets "    - $name [join $words] ;"
        }
    }
    if {[llength $nets] == 0} {
        return 0
    }

    set file [file join $dir splice.def]
    set body [eco::def_header $text]
    if {[llength $vias] > 0} {
        append body "VIAS [llength $vias] ;\n[join $vias \n]\nEND VIAS\n"
    }
    append body "NETS [llength $nets] ;\n[join $nets \n]\nEND NETS\nEND DESIGN\n"
    eco::write_text $file $body
    read_def -floorplan_initialize $file
    return [llength $nets]
}

# Signal routing layers: the lowest and highest layers that the input's
# signal wires use. DEF does not carry the flow's layer range.
proc eco::routing_layers {entries} {
    set tech [ord::get_db_tech]
    set low ""
    set high ""
    dict for {name entry} $entries {
        foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+) \( \S+ \S+ (?:\S+ )?\) \(} $entry] {
            set level [[$tech findLayer $layer] getRoutingLevel]
            if {$level == 0} {
                continue
            }
            if {$low eq "" || $level < $low} {
                set low $level
            }
            if {$high eq "" || $level > $high} {
                set high $level
            }
        }
    }
    if {$low eq ""} {
        error "the input DEF has no routed signal wire"
    }
    return [list [[$tech findRoutingLayer $low] getName] [[$tech findRoutingLayer $high] getName]]
}

# Lowest layer that carries a tenth of the clock nets' wire length, the clock
# layers' bottom, so that a changed clock net is routed as the tree was
proc eco::clock_bottom_layer {entries signal_bottom} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set lengths {}
    set total 0
    dict for {name entry} $entries {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach {-> layer x1 y1 x2 y2} [regexp -all -inline \
                {(?:ROUTED|NEW) (\S+) \( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+)} $entry] {
            if {![string is integer -strict $x1] || ![string is integer -strict $y1]} {
                continue
            }
            set x2 [expr {$x2 eq "*" ? $x1 : $x2}]
            set y2 [expr {$y2 eq "*" ? $y1 : $y2}]
            if {![string is integer -strict $x2] || ![string is integer -strict $y2]} {
                continue
            }
            set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
            dict incr lengths $layer $length
            incr total $length
        }
    }
    set best ""
    dict for {layer length} $lengths {
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level > 0 && $length >= 0.1 * $total && ($best eq "" || $level < $best)} {
            set best $level
        }
    }
    if {$best eq ""} {
        return $signal_bottom
    }
    return [[$tech findRoutingLayer $best] getName]
}

proc eco::physical_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals == 0} {
                lappend masters [$master getName]
            }
        }
    }
    return $masters
}

# Changes that rely on any of NUMBERS, themselves included
proc eco::with_dependants {records numbers} {
    set out $numbers
    foreach record $records {
        set number [dict get $record number]
        if {$number in $out} {
            continue
        }
        foreach item [dict get $record depends] {
            if {$item in $out} {
                lappend out $number
                break
            }
        }
    }
    return $out
}

# Changes whose nets or cells a failure reaches
proc eco::failing_changes {records nets regions} {
    set block [ord::get_db_block]
    set failing {}
    foreach record $records {
        set hit 0
        foreach net [dict get $record nets] {
            if {$net in $nets} {
                set hit 1
            }
        }
        foreach name [concat [dict get $record cells] [eco::change_instances $record]] {
            set inst [$block findInst $name]
            if {$hit || $inst eq "NULL"} {
                continue
            }
            set box [$inst getBBox]
            foreach region $regions {
                lassign $region xlo ylo xhi yhi
                if {[$box xMin] < $xhi && $xlo < [$box xMax] && [$box yMin] < $yhi && $ylo < [$box yMax]} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} {
            lappend failing [dict get $record number]
        }
    }
    return $failing
}

proc eco::change_instances {record} {
    set names {}
    foreach command [dict get $record commands] {
        switch -- [lindex $command 0] {
            replace_cell - make_instance {
                lappend names [lindex $command 1]
            }
            connect_pin - disconnect_pin {
                set pin [lindex $command 2]
                lappend names [string range $pin 0 [string last / $pin]-1]
            }
        }
    }
    return [lsort -unique $names]
}

# Run one held route in a scratch session
proc eco::run_held_route {block dir nets bottom top {clock_bottom ""} {cells {}}} {
    variable tcl_dir
    variable route_threads
    variable route_end_iteration
    file mkdir $dir
    set settings [dict create lef [dict get $block lef] def [file join $dir patched.def] \
        nets $nets cells $cells bottom $bottom top $top dir $dir end_iteration $route_end_iteration \
        clock_bottom [expr {$clock_bottom eq "" ? $bottom : $clock_bottom}]]
    eco::write_text [file join $dir settings.tcl] $settings
    set script [file join $dir scratch.tcl]
    eco::write_text $script [join [list \
        "foreach file {block apply route} { source [list $tcl_dir]/\$file.tcl }" \
        "if {\[catch {eco::held_route_session [list [file join $dir settings.tcl]]} message\]} {" \
        "    puts \"elster-eco: route: \$message\"" \
        "    exit 1" \
        "}" \
        "exit 0"] "\n"]
    set log [file join $dir route.log]
    set status [catch {exec openroad -no_init -no_splash -threads $route_threads -exit $script >& $log} message]
    set result_file [file join $dir result.tcl]
    if {![file exists $result_file]} {
        set tail [lrange [split [string trim [eco::read_text $log]] "\n"] end-5 end]
        error "the held route stopped without a result (see $log): [join $tail { / }]"
    }
    return [eco::read_text $result_file]
}

proc eco::route_edited {block dir changes} {
    variable tcl_dir
    set step_start [clock milliseconds]
    set work [file join $dir work]
    file mkdir $work
    set db_block [ord::get_db_block]

    # input wiring and layer range
    set start [clock milliseconds]
    set input_def [dict get $block def]
    set input_entries [eco::def_entries [eco::def_section [eco::read_text $input_def] NETS]]
    lassign [eco::routing_layers $input_entries] bottom top
    set clock_bottom [eco::clock_bottom_layer $input_entries $bottom]
    set times [dict create read_input [eco::seconds_since $start]]
    puts "elster-eco: route: signal layers $bottom to $top, clock layers $clock_bottom to $top"

    set withdrawn {}
    set released {}
    set release_tried 0
    set destroyed {}
    set attempt 0
    set routed {}
    set covered {}
    set pre_existing {}
    while {1} {
        incr attempt
        if {$attempt > 8} {
            error "route: no clean route after 8 attempts"
        }
        set records [eco::applied_records]
        set edited {}
        foreach record $records {
            lappend edited {*}[dict get $record nets]
        }
        set edited [eco::routable_nets [lsort -unique $edited]]
        set nets [lsort -unique [concat $edited $released]]

        # restore input wiring of nets no longer routed
        set restore {}
        foreach name $destroyed {
            if {$name ni $nets && [$db_block findNet $name] ne "NULL"} {
                lappend restore $name
            }
        }
        if {[llength $restore] > 0} {
            eco::splice_routing $input_def $restore $work
            puts "elster-eco: route: restored the input wiring of [llength $restore] nets"
        }
        set destroyed {}
        if {[llength $nets] == 0} {
            puts "elster-eco: route: no net to route"
            break
        }

        # patched block without the wires of the nets to route
        set start [clock milliseconds]
        foreach name $nets {
            set wire [[$db_block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend destroyed $name
        }
        set attempt_dir [file join $work attempt$attempt]
        file mkdir $attempt_dir
        write_def [file join $attempt_dir patched.def]
        dict set times patch$attempt [eco::seconds_since $start]

        set start [clock milliseconds]
        puts "elster-eco: route: attempt $attempt, [llength $edited] edited and [llength $released] released nets"
        set changed_cells {}
        foreach record $records {
            lappend changed_cells {*}[dict get $record cells]
        }
        set result [eco::run_held_route $block $attempt_dir $nets $bottom $top $clock_bottom \
            [lsort -unique $changed_cells]]
        set covered [expr {[dict exists $result covered] ? [dict get $result covered] : {}}]
        dict set times route$attempt [eco::seconds_since $start]
        dict for {name value} [dict get $result times] {
            dict set times route$attempt.$name $value
        }
        set markers {}
        set regions {}
        set marker_nets {}

        # boxes of the cells that the changes placed or resized
        set cell_boxes {}
        foreach name $changed_cells {
            set inst [$db_block findInst $name]
            if {$inst ne "NULL"} {
                set box [$inst getBBox]
                lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }

        # The router may print names without their escapes.
        set plain {}
        foreach name [concat $nets $covered] {
            dict set plain [string map {\\ {}} $name] $name
        }
        foreach marker [dict get $result markers] {
            set sources [lindex $marker 1]
            set mine {}
            foreach name $sources {
                set key [string map {\\ {}} $name]
                if {[dict exists $plain $key]} {
                    lappend mine [dict get $plain $key]
                }
            }
            if {[llength $mine] == 0 && ![eco::touches_cells [lrange $marker 3 6] $cell_boxes]} {
                lappend pre_existing $marker
                continue
            }
            lappend markers $marker
            lappend marker_nets {*}$mine
            lappend regions [lrange $marker 3 6]
        }
        set opens [dict get $result opens]
        puts "elster-eco: route: attempt $attempt: [dict get $result status], [llength $markers] markers, [dict size $opens] open nets"

        # clean route: splice it in, with the unedited nets that crossed cells
        if {[dict get $result status] eq "ok" && [llength $markers] == 0 && [dict size $opens] == 0} {
            set start [clock milliseconds]
            set nets [lsort -unique [concat $nets $covered]]
            eco::splice_routing [file join $attempt_dir routed.def] $nets $work
            set bare [lmap name $nets {
                expr {[[$db_block findNet $name] getWire] eq "NULL" ? $name : [continue]}
            }]
            if {[llength $bare] > 0} {
                error "route: [llength $bare] routed nets have no wire after the splice: [lrange $bare 0 4]"
            }
            dict set times splice [eco::seconds_since $start]
            set routed $nets
            break
        }

        # pick what to release or withdraw
        set drop {}
        if {[dict get $result status] ne "ok"} {
            set message [dict get $result error]
            if {![regexp {Pin (\S+) does not have access point} $message -> pin]
                    && ![regexp {DRT-1231} $message]} {
                error "route: $message"
            }
            if {![info exists pin]} {
                regexp {Pin (\S+) does not have access point} [eco::read_text [file join $attempt_dir route.log]] -> pin
            }
            if {![info exists pin]} {
                error "route: DRT-1231 without a pin name"
            }
            # The log may give the pin without the escapes of its name.
            set iterm [eco::find_iterm $pin]
            if {$iterm eq "NULL"} {
                set iterm [eco::find_plain_iterm $pin]
            }
            set pin_net [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : ""}]
            set owner_inst [expr {$iterm ne "NULL" ? [[$iterm getInst] getName] : [string range $pin 0 [string last / $pin]-1]}]
            foreach record $records {
                if {$owner_inst in [eco::change_instances $record] || $pin_net in [dict get $record nets]} {
                    lappend drop [dict get $record number]
                }
            }
            if {[llength $drop] == 0} {
                if {$pin_net eq "" || $pin_net in $released} {
                    error "route: DRT-1231 on $pin, which no change touches"
                }
                puts "elster-eco: route: DRT-1231 on the untouched pin $pin, releasing its net"
                lappend released $pin_net
                unset pin
                continue
            }
            unset pin
        } else {
            if {!$release_tried && [llength [dict get $result release]] > 0} {
                set release_tried 1
                set released [eco::routable_nets [dict get $result release]]
                puts "elster-eco: route: releasing [llength $released] nets around the failures"
                continue
            }
            foreach name [dict keys $opens] {
                foreach terminal [eco::terminal_shapes [$db_block findNet $name]] {
                    foreach box [lindex $terminal 1] {
                        lappend regions [lrange $box 1 end]
                    }
                }
            }
            set drop [eco::failing_changes $records [concat [dict keys $opens] $marker_nets] $regions]
            if {[llength $drop] == 0} {
                set drop [lmap record $records {dict get $record number}]
            }
        }

        # withdraw the failing changes and apply the rest again
        set start [clock milliseconds]
        set drop [eco::with_dependants $records $drop]
        foreach number $drop {
            dict set withdrawn $number route_failure
        }
        set reduced [file join $work changes_after_attempt$attempt.tcl]
        eco::filter_changes $changes $reduced [dict keys $withdrawn]
        eco::undo_changes
        set again [eco::apply_changes $reduced]
        dict for {number reason} [dict get $again withdrawn] {
            dict set withdrawn $number [lindex $reason 0]
        }
        dict set times withdraw$attempt [eco::seconds_since $start]
        puts "elster-eco: route: withdrew changes [join $drop ,]"

        # Route the rest on its own first. Released nets get their input
        # wiring back and are released again only if that route fails.
        set released {}
        set release_tried 0
    }

    # The attempts' DEFs are the size of the block, so only their logs,
    # results and marker reports are kept.
    foreach file [glob -nocomplain -directory $work attempt*/patched.def attempt*/routed.def splice.def] {
        file delete $file
    }

    # fill and write the routed block
    set start [clock milliseconds]
    eco::refill [file tail [file dirname [file normalize $dir]]]
    dict set times fill [eco::seconds_since $start]
    eco::filter_changes $changes [file join $dir changes.tcl] [dict keys $withdrawn]

    dict set times total [eco::seconds_since $step_start]
    if {[llength $pre_existing] > 0} {
        puts "elster-eco: route: [llength $pre_existing] markers between held nets only were left as they were"
    }
    return [dict create routed $routed withdrawn $withdrawn released $released covered $covered \
        attempts $attempt layers [list $bottom $top] markers_held [llength $pre_existing] times $times]
}

# A pin named without escapes, found by comparing plain names
proc eco::find_plain_iterm {pin_name} {
    set at [string last / $pin_name]
    set wanted [string range $pin_name 0 $at-1]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $wanted} {
            return [$inst findITerm [string range $pin_name $at+1 end]]
        }
    }
    return NULL
}

proc eco::touches_cells {box cell_boxes} {
    lassign $box xlo ylo xhi yhi
    foreach cell $cell_boxes {
        lassign $cell cell_xlo cell_ylo cell_xhi cell_yhi
        if {$xlo <= $cell_xhi && $cell_xlo <= $xhi && $ylo <= $cell_yhi && $cell_ylo <= $yhi} {
            return 1
        }
    }
    return 0
}

proc eco::routable_nets {names} {
    set block [ord::get_db_block]
    set out {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getITermCount] + [$net getBTermCount] < 2} {
            continue
        }
        lappend out $name
    }
    return $out
}

# Fill again where the applied changes removed fill and no cell stands now,
# widest filler first, with the fill masters the input used
proc eco::refill {tag} {
    variable fill_masters
    variable refill_serial
    if {![info exists fill_masters] || [llength $fill_masters] == 0} {
        return 0
    }
    set block [ord::get_db_block]
    set db [ord::get_db]

    # areas that fill was removed from, by row
    set cleared {}
    foreach record [eco::applied_records] {
        foreach command [dict get $record undo] {
            if {[lindex $command 0] ne "eco::restore_fill"} {
                continue
            }
            lassign $command -> name master x y orient
            set width [[$db findMaster $master] getWidth]
            dict lappend cleared $y [list $x [expr {$x + $width}] $orient]
        }
    }
    if {[dict size $cleared] == 0} {
        return 0
    }

    # cells that stand in each row now
    set standing {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend standing [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set masters [lsort -integer -decreasing -index 1 [lmap name $fill_masters {
        list $name [[$db findMaster $name] getWidth]
    }]]
    # A name is never used twice in a session, even after its cell went.
    if {![info exists refill_serial]} {
        set refill_serial 0
    }
    set count 0
    dict for {y spans} $cleared {
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span xlo xhi orient

            # free pieces of the span
            set pieces [list [list $xlo $xhi]]
            if {[dict exists $standing $y]} {
                foreach cell [dict get $standing $y] {
                    lassign $cell cell_xlo cell_xhi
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
            }

            # fill each piece
            foreach piece $pieces {
                lassign $piece x end
                while {$x < $end} {
                    set placed 0
                    foreach entry $masters {
                        lassign $entry master width
                        if {$x + $width <= $end} {
                            incr count
                            set name ECO_FILL_${tag}_[incr refill_serial]
                            while {[$block findInst $name] ne "NULL"} {
                                set name ECO_FILL_${tag}_[incr refill_serial]
                            }
                            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
                            $inst setOrient $orient
                            $inst setLocation $x $y
                            $inst setPlacementStatus PLACED
                            eco::connect_supplies $inst
                            dict lappend standing $y [list $x [expr {$x + $width}]]
                            set x [expr {$x + $width}]
                            set placed 1
                            break
                        }
                    }
                    if {!$placed} {
                        break
                    }
                }
            }
        }
    }
    return $count
}
