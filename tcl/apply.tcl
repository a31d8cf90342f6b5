# Change list apply

namespace eval eco {
    variable change_commands {replace_cell odb::dbNet_create make_instance place_inst connect_pin disconnect_pin}

    # applied changes in order, each a dict of number, undo, cells, nets
    variable applied {}

    # row occupancy: row y to a list of {xlo xhi name kind}
    variable rows {}
    variable row_sites {}
    variable row_of {}
    variable rows_valid 0
}

proc eco::change_error {file line message} {
    return -code error -errorcode {ECO INPUT} "elster-eco: $file: line $line: $message"
}

# Read a change list into a list of dicts (number, attributes, commands)
proc eco::read_changes {file} {
    variable change_commands
    if {[catch {open $file r} channel]} {
        eco::change_error $file 0 "cannot be read ($channel)"
    }
    set lines [split [read $channel] "\n"]
    close $channel

    if {[string trim [lindex $lines 0]] ne "# elster-eco change list 1"} {
        eco::change_error $file 1 "the first line must be '# elster-eco change list 1'"
    }
    set changes {}
    set current {}
    set numbers {}
    set line_number 0
    foreach line $lines {
        incr line_number
        set trimmed [string trim $line]
        if {$trimmed eq ""} {
            continue
        }

        # change header
        if {[regexp {^#\s*change\s+(\d+)(.*)$} $trimmed -> number rest]} {
            if {$current ne ""} {
                lappend changes $current
            }
            if {$number in $numbers} {
                eco::change_error $file $line_number "change $number is given twice"
            }
            lappend numbers $number
            set attributes {}
            foreach {-> key value} [regexp -all -inline {([a-z_0-9]+)=(\{[^\}]*\}|\S*)} $rest] {
                if {[string index $value 0] eq "\{"} {
                    set value [string range $value 1 end-1]
                }
                dict set attributes $key $value
            }
            set depends {}
            if {[dict exists $attributes depends]} {
                foreach item [split [dict get $attributes depends] ,] {
                    set item [string trim $item]
                    if {$item eq ""} {
                        continue
                    }
                    if {![string is integer -strict $item] || $item ni $numbers || $item == $number} {
                        eco::change_error $file $line_number "change $number depends on '$item', which is no earlier change"
                    }
                    lappend depends $item
                }
            }
            set current [dict create number $number attributes $attributes depends $depends \
                header $trimmed commands {} line $line_number]
            continue
        }
        if {[string index $trimmed 0] eq "#"} {
            continue
        }

        # command
        if {[catch {llength $trimmed}]} {
            eco::change_error $file $line_number "not a Tcl command"
        }
        set command [lindex $trimmed 0]
        if {$command ni $change_commands} {
            eco::change_error $file $line_number "'$command' is not a change list command"
        }
        if {$current eq ""} {
            eco::change_error $file $line_number "a command before the first '# change' line"
        }
        eco::check_command_form $file $line_number $trimmed
        dict lappend current commands $trimmed
    }
    if {$current ne ""} {
        lappend changes $current
    }
    return $changes
}

proc eco::check_command_form {file line command} {
    set words [lrange $command 1 end]
    switch -- [lindex $command 0] {
        replace_cell - make_instance - connect_pin - disconnect_pin {
            set count 2
        }
        odb::dbNet_create {
            if {[llength $words] != 2 || [lindex $words 0] ne {[ord::get_db_block]}} {
                eco::change_error $file $line "odb::dbNet_create takes \[ord::get_db_block\] and a net name"
            }
            return
        }
        place_inst {
            if {[llength $words] % 2 != 0} {
                eco::change_error $file $line "place_inst takes option and value pairs"
            }
            set options [dict create {*}$words]
            foreach option {-name -origin -orientation -status} {
                if {![dict exists $options $option]} {
                    eco::change_error $file $line "place_inst needs $option"
                }
            }
            if {[dict size $options] != 4} {
                eco::change_error $file $line "place_inst takes only -name, -origin, -orientation and -status"
            }
            set origin [dict get $options -origin]
            if {[llength $origin] != 2 || ![string is double -strict [lindex $origin 0]]
                    || ![string is double -strict [lindex $origin 1]]} {
                eco::change_error $file $line "place_inst -origin needs two numbers in um"
            }
            return
        }
    }
    if {[llength $words] != $count} {
        eco::change_error $file $line "[lindex $command 0] takes $count arguments"
    }
    if {[lindex $command 0] eq "disconnect_pin" && [lindex $words 1] eq "-all"} {
        eco::change_error $file $line "disconnect_pin -all is not allowed, name the pin"
    }
}

# Split INSTANCE/PIN at the last divider
proc eco::find_iterm {pin_name} {
    set block [ord::get_db_block]
    set at [string last / $pin_name]
    if {$at < 0} {
        return NULL
    }
    set inst [$block findInst [string range $pin_name 0 $at-1]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $pin_name $at+1 end]]
}

proc eco::net_is_held {net} {
    return [expr {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"}]
}

# Pin shapes of a master, by pin name
proc eco::master_pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$mterm getName] [lsort $boxes]
    }
    return $shapes
}

# Undo script and touched objects of one command, taken before it runs
proc eco::prepare_command {command {kind ""}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set name [lindex $command 1]
    set undo {}
    set cells {}
    set nets {}
    set moved {}

    switch -- [lindex $command 0] {
        replace_cell {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "replace_cell: no instance $name"
            }
            set new_master [$db findMaster [lindex $command 2]]
            if {$new_master eq "NULL"} {
                error "replace_cell: no master [lindex $command 2]"
            }
            if {[$inst isDoNotTouch]} {
                error "dont_touch: replace_cell on the dont-touch instance $name"
            }
            set old_master [$inst getMaster]
            set old_shapes [eco::master_pin_shapes $old_master]
            set new_shapes [eco::master_pin_shapes $new_master]
            set same_pins [expr {$old_shapes eq $new_shapes}]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                set moves [expr {![dict exists $new_shapes $pin]
                    || [dict get $old_shapes $pin] ne [dict get $new_shapes $pin]}]
                if {$moves && [eco::net_is_held $net]} {
                    error "clock_network: resizing $name moves pin $pin on the held net [$net getName]"
                }
                if {!$same_pins} {
                    lappend nets [$net getName]
                }
            }
            if {!$same_pins || [$old_master getWidth] != [$new_master getWidth]} {
                lappend cells $name
            }
            lappend undo [list replace_cell $name [$old_master getName]]
        }
        odb::dbNet_create {
            set name [lindex $command 2]
            if {[$block findNet $name] ne "NULL"} {
                error "odb::dbNet_create: net $name exists"
            }
            lappend undo [list delete_net $name]
            lappend nets $name
        }
        make_instance {
            if {[$block findInst $name] ne "NULL"} {
                error "make_instance: instance $name exists"
            }
            lappend undo [list delete_instance $name]
            lappend cells $name
        }
        place_inst {
            set options [dict create {*}[lrange $command 1 end]]
            set name [dict get $options -name]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "place_inst: no instance $name"
            }
            if {[$inst isDoNotTouch]} {
                error "dont_touch: place_inst on the dont-touch instance $name"
            }
            lassign [$inst getLocation] x y
            lappend undo [list eco::restore_place $name $x $y [$inst getOrient] [$inst getPlacementStatus]]
            lappend cells $name
            if {[$inst isPlaced]} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        if {[eco::net_is_held $net]} {
                            error "clock_network: moving $name moves a pin of the held net [$net getName]"
                        }
                        lappend nets [$net getName]
                    }
                }
            }
        }
        connect_pin - disconnect_pin {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "[lindex $command 0]: no net $name"
            }
            if {[$net isDoNotTouch]} {
                error "dont_touch: [lindex $command 0] on the dont-touch net $name"
            }
            if {[$net getSigType] eq "CLOCK" && $kind ni {clock_tap clock_delay}} {
                error "clock_network: [lindex $command 0] on the clock net $name"
            }
            set iterm [eco::find_iterm [lindex $command 2]]
            if {$iterm eq "NULL"} {
                error "[lindex $command 0]: no pin [lindex $command 2]"
            }
            if {[[$iterm getInst] isDoNotTouch]} {
                error "dont_touch: [lindex $command 0] on a pin of a dont-touch instance"
            }

            # OpenROAD's disconnect_pin ignores the net it is given, so a stale list would
            # rewire the pin from whatever net it is on.
            set current [$iterm getNet]
            if {[lindex $command 0] eq "disconnect_pin"
                    && ($current eq "NULL" || [$current getName] ne [$net getName])} {
                error "disconnect_pin: [lindex $command 2] is not on net $name"
            }
            if {[lindex $command 0] eq "connect_pin" && $current ne "NULL"} {
                error "connect_pin: [lindex $command 2] is already on net [$current getName]"
            }
            set other [expr {[lindex $command 0] eq "connect_pin" ? "disconnect_pin" : "connect_pin"}]
            lappend undo [list $other $name [lindex $command 2]]
            lappend nets $name
        }
    }
    return [dict create undo $undo cells $cells nets $nets]
}

proc eco::restore_place {name x y orient status} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

# Row occupancy
proc eco::build_rows {} {
    variable rows
    variable row_sites
    variable row_of
    variable rows_valid
    set block [ord::get_db_block]
    set rows {}
    set row_sites {}
    set row_of {}

    # rows
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        dict lappend row_sites [$box yMin] [list [$box xMin] [$box xMax] [$site getWidth] [$site getHeight] \
            [$row getOrient] [$site getName]]
        dict set rows [$box yMin] {}
    }

    # fill masters of the input, used again after routing
    variable fill_masters
    set record_fill [expr {![info exists fill_masters]}]
    set masters {}

    # instances, blockages and halos
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set kind [expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? "fill" : "cell"}]
        if {$kind eq "fill" && $record_fill} {
            dict set masters [[$inst getMaster] getName] 1
        }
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
        eco::add_to_rows [$inst getName] $kind $xlo $ylo $xhi $yhi
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        eco::add_to_rows "placement blockage" blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {$record_fill} {
        set fill_masters [dict keys $masters]
    }
    set rows_valid 1
}

proc eco::add_to_rows {name kind xlo ylo xhi yhi} {
    variable rows
    variable row_sites
    variable row_of

    # fast path for a cell of one row
    if {[dict exists $row_sites $ylo] && $yhi - $ylo == [lindex [dict get $row_sites $ylo] 0 3]} {
        dict lappend rows $ylo [list $xlo $xhi $name $kind]
        dict lappend row_of $name $ylo
        return
    }
    dict for {y segments} $row_sites {
        if {$y < $yhi && $y + [lindex $segments 0 3] > $ylo} {
            dict lappend rows $y [list $xlo $xhi $name $kind]
            dict lappend row_of $name $y
        }
    }
}

proc eco::remove_from_rows {name} {
    variable rows
    variable row_of
    if {![dict exists $row_of $name]} {
        return
    }
    foreach y [lsort -unique [dict get $row_of $name]] {
        dict set rows $y [lsearch -all -inline -not -index 2 -exact [dict get $rows $y] $name]
    }
    dict unset row_of $name
}

# Legality of one placed cell: "" or the reason it is illegal
proc eco::cell_problem {name} {
    variable rows
    variable row_sites
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        return "instance $name was not created"
    }
    if {![$inst isPlaced]} {
        return "$name is not placed"
    }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return "$name is a [$master getType] cell, not a core cell"
    }
    set box [$inst getBBox]
    set xlo [$box xMin]
    set ylo [$box yMin]
    set xhi [$box xMax]
    if {![dict exists $row_sites $ylo]} {
        return "$name at [eco::um $xlo] [eco::um $ylo] is not on a row"
    }
    # the row segment that holds the cell; macros split rows into several
    set segment ""
    foreach candidate [dict get $row_sites $ylo] {
        lassign $candidate row_xlo row_xhi
        if {$xlo >= $row_xlo && $xhi <= $row_xhi} {
            set segment $candidate
            break
        }
    }
    if {$segment eq ""} {
        return "$name lies outside every row at y [eco::um $ylo]"
    }
    lassign $segment row_xlo row_xhi site_width site_height row_orient
    if {[$master getHeight] != $site_height} {
        return "$name is [eco::um [$master getHeight]] um high, the row [eco::um $site_height] um"
    }
    if {($xlo - $row_xlo) % $site_width != 0} {
        return "$name at x [eco::um $xlo] is off the site grid"
    }
    set orient [$inst getOrient]
    set allowed [expr {$row_orient eq "R0" ? {R0 MY} : {MX R180}}]
    if {$orient ni $allowed} {
        return "$name has orientation $orient in a row of orientation $row_orient"
    }
    foreach entry [dict get $rows $ylo] {
        lassign $entry other_xlo other_xhi other kind
        if {$other eq $name || $kind eq "fill"} {
            continue
        }
        if {$other_xlo < $xhi && $other_xhi > $xlo} {
            return "$name overlaps $other"
        }
    }
    return ""
}

proc eco::um {dbu} {
    return [format %.3f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Remove the fill under a placed cell, with the commands that restore it
proc eco::clear_fill {name} {
    variable rows
    set block [ord::get_db_block]
    set box [[$block findInst $name] getBBox]
    set undo {}
    foreach {y entries} $rows {
        if {$y < [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        foreach entry $entries {
            lassign $entry xlo xhi other kind
            if {$kind ne "fill" || $xlo >= [$box xMax] || $xhi <= [$box xMin]} {
                continue
            }
            set fill [$block findInst $other]
            lassign [$fill getLocation] x y
            set supplies {}
            foreach iterm [$fill getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    lappend supplies [[$iterm getMTerm] getName] [$net getName] \
                        [$net isWildConnected] [$iterm isSpecial]
                }
            }
            lappend undo [list eco::restore_fill $other [[$fill getMaster] getName] $x $y \
                [$fill getOrient] [$fill getPlacementStatus] [$fill getSourceType] $supplies]
            odb::dbInst_destroy $fill
            eco::remove_from_rows $other
        }
    }
    return $undo
}

proc eco::restore_fill {name master x y orient status source supplies} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType $source
    foreach {pin net_name wild special} $supplies {
        set net [$block findNet $net_name]
        set iterm [$inst findITerm $pin]
        $iterm connect $net
        if {$special} {
            $iterm setSpecial
        }
        if {$wild} {
            $net setWildConnected
        }
    }
}

# Run one change list command
proc eco::run_command {command} {
    set name [lindex $command 1]
    switch -- [lindex $command 0] {
        odb::dbNet_create {
            set name [lindex $command 2]
            if {[uplevel #0 $command] eq "NULL" || [[ord::get_db_block] findNet $name] eq "NULL"} {
                error "net $name was not made"
            }
        }
        make_instance {
            uplevel #0 $command
            eco::connect_supplies [[ord::get_db_block] findInst $name]
        }
        default {
            uplevel #0 $command
        }
    }
}

# Supply net of each supply pin name, as the placed cells use it
proc eco::supply_nets {} {
    variable supply_nets
    if {[info exists supply_nets]} {
        return $supply_nets
    }
    set supply_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[$iterm getSigType] ni {POWER GROUND} || [dict exists $supply_nets $name]} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set supply_nets $name [$net getName]
            }
        }
        if {[dict size $supply_nets] >= 2} {
            break
        }
    }
    return $supply_nets
}

proc eco::connect_supplies {inst} {
    set block [ord::get_db_block]
    set nets [eco::supply_nets]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" && [dict exists $nets $name]} {
            $iterm connect [$block findNet [dict get $nets $name]]
            $iterm setSpecial
        }
    }
}

proc eco::run_undo {undo} {
    foreach command [lreverse $undo] {
        uplevel #0 $command
    }
}

# Apply one change: its undo script, cells and nets, or an error
proc eco::apply_one {change} {
    variable rows
    variable row_of
    set saved_rows $rows
    set saved_row_of $row_of
    set undo {}
    set cells {}
    set nets {}
    foreach command [dict get $change commands] {
        set kind ""
        if {[dict exists $change attributes kind]} {
            set kind [dict get $change attributes kind]
        }
        if {[catch {eco::prepare_command $command $kind} prepared]} {
            eco::run_undo $undo
            error $prepared
        }
        lappend undo {*}[dict get $prepared undo]
        if {[catch {eco::run_command $command} message]} {
            eco::run_undo $undo
            error "[lindex $command 0] failed: $message"
        }
        lappend cells {*}[dict get $prepared cells]
        lappend nets {*}[dict get $prepared nets]
    }
    set cells [lsort -unique $cells]

    # clear fill and check each placed or grown cell
    foreach name $cells {
        eco::remove_from_rows $name
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [$inst isPlaced]} {
            lappend undo {*}[eco::clear_fill $name]
        }
    }
    foreach name $cells {
        set problem [eco::cell_problem $name]
        if {$problem ne ""} {
            eco::run_undo $undo
            set rows $saved_rows
            set row_of $saved_row_of
            error "illegal placement: $problem"
        }
        set box [[[ord::get_db_block] findInst $name] getBBox]
        eco::add_to_rows $name cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return [dict create undo $undo cells $cells nets [lsort -unique $nets]]
}

# Reason word of a withdrawal message
proc eco::withdrawal_reason {message} {
    foreach word {dont_touch clock_network} {
        if {[string match "$word:*" $message]} {
            return $word
        }
    }
    if {[string match "illegal placement:*" $message]} {
        return illegal_placement
    }
    return apply_error
}

proc eco::apply_changes {file} {
    variable applied
    variable rows_valid
    set changes [eco::read_changes $file]
    if {!$rows_valid} {
        eco::build_rows
    }

    set withdrawn {}
    set done {}
    foreach change $changes {
        set number [dict get $change number]

        # withdraw dependants of a withdrawn change
        set lost [lmap item [dict get $change depends] {
            expr {[dict exists $withdrawn $item] ? $item : [continue]}
        }]
        if {[llength $lost] > 0} {
            dict set withdrawn $number [list dependant "depends on withdrawn change [join $lost ,]"]
            continue
        }

        if {[catch {eco::apply_one $change} result]} {
            dict set withdrawn $number [list [eco::withdrawal_reason $result] $result]
            continue
        }
        lappend applied [dict merge $change $result]
        lappend done $number
    }

    set cells {}
    set nets {}
    foreach record $applied {
        lappend cells {*}[dict get $record cells]
        lappend nets {*}[dict get $record nets]
    }
    return [dict create applied $done withdrawn $withdrawn \
        cells [lsort -unique $cells] nets [eco::existing_nets [lsort -unique $nets]]]
}

proc eco::existing_nets {names} {
    set block [ord::get_db_block]
    return [lmap name $names {
        expr {[$block findNet $name] ne "NULL" ? $name : [continue]}
    }]
}

# Take back every applied change, last first
proc eco::undo_changes {} {
    variable applied
    variable rows_valid
    foreach record [lreverse $applied] {
        eco::run_undo [dict get $record undo]
    }
    set applied {}
    set rows_valid 0
}

# Nets and cells of the applied changes, by change number
proc eco::applied_records {} {
    variable applied
    return $applied
}

# Copy a change list without the given changes
proc eco::filter_changes {in out drop} {
    set channel [open $in r]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set skip 0
    foreach line $lines {
        if {[regexp {^#\s*change\s+(\d+)} [string trim $line] -> number]} {
            set skip [expr {$number in $drop}]
        }
        if {!$skip} {
            lappend kept $line
        }
    }
    set channel [open $out w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
}
