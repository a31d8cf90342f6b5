# Apply, undo and held route on the gcd block

source [file join [file dirname [info script]] common.tcl]
set out $::env(TOOL_TEST_OUT)
set changes [file join $root tests cases gcd_changes basic.tcl]
file mkdir $out

# load the block and keep its own view
set block [eco::load_block [eco::read_block $::env(TOOL_TEST_BLOCK)]]
write_def [file join $out start.def]
write_verilog [file join $out start.v]

# apply: legal changes stay, illegal ones and their dependants go
puts "test: apply"
set result [eco::apply_changes $changes]
set withdrawn [dict get $result withdrawn]
check apply_kept {[dict get $result applied] eq {1 2 3 6}} [dict get $result applied]
check apply_overlap {[lindex [dict get $withdrawn 4] 0] eq "illegal_placement"} [dict get $withdrawn 4]
check apply_dependant {[lindex [dict get $withdrawn 5] 0] eq "dependant"}
check apply_unknown_master {[lindex [dict get $withdrawn 7] 0] eq "apply_error"}
set block_db [ord::get_db_block]
proc check_placement_problems {} {
    set file [file join $::out check_placement.rpt]
    file delete $file
    catch {check_placement -report_file_name $file} message
    if {[string match "*fail*" [string tolower $message]] || [string match "*error*" [string tolower $message]]} {
        return [list $message]
    }
    return {}
}
proc fill_under {names} {
    set block [ord::get_db_block]
    set found {}
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        foreach inst [$block getInsts] {
            set other [$inst getBBox]
            if {[[$inst getMaster] getType] eq "CORE_SPACER" && [$other xMin] < [$box xMax]
                    && [$box xMin] < [$other xMax] && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
                lappend found [$inst getName]
            }
        }
    }
    return $found
}
check apply_fill_cleared {[llength [fill_under {eco_r1_c2 eco_r1_c6 output53}]] == 0} [fill_under {eco_r1_c2 eco_r1_c6 output53}]
check apply_placed {[[$block_db findInst eco_r1_c2] getOrient] eq "MX"}

# undo gives back exactly the input
puts "test: undo"
eco::undo_changes
write_def [file join $out undone.def]
write_verilog [file join $out undone.v]
proc without_date {file} {
    return [regsub -all -line {^DATE .*$} [eco::read_text $file] {}]
}
check undo_def {[without_date [file join $out start.def]] eq [without_date [file join $out undone.def]]}
check undo_verilog {[eco::read_text [file join $out start.v]] eq [eco::read_text [file join $out undone.v]]}

# a moved cell frees its old sites
puts "test: moved cell"
set result [eco::apply_changes [file join $root tests cases gcd_changes move.tcl]]
check move_frees_sites {[dict get $result applied] eq {1 2}} [dict get $result withdrawn]
eco::undo_changes
write_def [file join $out undone_move.def]
check move_undone {[without_date [file join $out start.def]] eq [without_date [file join $out undone_move.def]]}

# a list that breaks the format is refused as input
puts "test: bad list"
set bad [file join $out bad.tcl]
eco::write_text $bad "# elster-eco change list 1\n# design gcd\n# change 1 kind=vt_swap\nsource /etc/passwd\n"
set code [catch {eco::apply_changes $bad} message options]
check bad_list_refused {$code == 1 && [lrange [dict get $options -errorcode] 0 1] eq {ECO INPUT}} $message

# route the applied list with every other net held
puts "test: held route"
set result [eco::apply_changes $changes]
set accepted [file join $out accepted.tcl]
eco::filter_changes $changes $accepted [dict keys [dict get $result withdrawn]]
set routed [eco::route_edited $block [file join $out route] $accepted]
check route_clean {[dict size [dict get $routed withdrawn]] == 0} [dict get $routed withdrawn]
check route_all_edited {[lsort [dict get $routed routed]] eq [lsort [dict get $result nets]]} [dict get $routed routed]
set routed_def [file join $out route gcd.def]
write_def $routed_def
write_db [file join $out route gcd.odb]
write_verilog -remove_cells [eco::physical_masters] [file join $out route gcd.v]
eco::write_tables [file join $out route]

# other nets keep their wires exactly
set before [net_routes [file join $out start.def]]
set after [net_routes $routed_def]
set moved {}
dict for {name words} $before {
    if {$name ni [dict get $routed routed] && [dict exists $after $name] && [dict get $after $name] ne $words} {
        lappend moved $name
    }
}
check route_others_held {[llength $moved] == 0} "moved: [lrange $moved 0 5]"

# fill stands again where it was cleared, and nowhere else changed
proc fill_boxes {def_file} {
    set boxes {}
    foreach line [split [eco::read_text $def_file] "\n"] {
        if {[regexp {^\s*- \S+ ((?:FILLER|DECAP)\S*) .*PLACED \( (\d+) (\d+) \)} $line -> master x y]} {
            lappend boxes [list $x $y $master]
        }
    }
    return $boxes
}
set start_fill [fill_boxes [file join $out start.def]]
set routed_fill [fill_boxes $routed_def]
set removed [lmap box $start_fill {expr {$box in $routed_fill ? [continue] : $box}}]
set added [lmap box $routed_fill {expr {$box in $start_fill ? [continue] : $box}}]
proc width_of {master} {
    return [[[ord::get_db] findMaster $master] getWidth]
}
set inside 1
set added_width 0
foreach box $added {
    lassign $box x y master
    incr added_width [width_of $master]
    set within 0
    foreach old $removed {
        lassign $old old_x old_y old_master
        if {$old_y == $y && $x >= $old_x && $x + [width_of $master] <= $old_x + [width_of $old_master]} {
            set within 1
        }
    }
    set inside [expr {$inside && $within}]
}
set removed_width 0
foreach box $removed {
    incr removed_width [width_of [lindex $box 2]]
}

# cleared width = new and grown cells on it + new fill (eco_r1_c2 and eco_r1_c6 are 270 wide, output53 grew by 54)
check refill_only_cleared {[llength $added] > 0 && $inside} "removed $removed added $added"
check refill_fills_gaps {$removed_width == $added_width + 270 + 270 + 54} "removed $removed_width, added $added_width"
check refill_legal {[llength [check_placement_problems]] == 0} [check_placement_problems]

# every routed net is whole, and the check sees a cut wire
set entries [eco::def_entries [eco::def_section [eco::read_text $routed_def] NETS]]
set open {}
foreach name [dict get $routed routed] {
    set shapes [eco::routing_shapes [eco::def_routing [dict get $entries $name]] ""]
    if {[llength [eco::open_terminals [$block_db findNet $name] $shapes]] > 0} {
        lappend open $name
    }
}
check route_no_open {[llength $open] == 0} $open
set name [lindex [dict get $routed routed] 0]
set shapes [eco::routing_shapes [eco::def_routing [dict get $entries $name]] ""]
set cut [lsearch -all -inline -not -index 0 $shapes via]
check open_check_sees_cut {[llength $cut] < [llength $shapes]
    && [llength [eco::open_terminals [$block_db findNet $name] $cut]] > 0}

# markers of a router report
set report [file join $out markers.rpt]
eco::write_text $report "violation type: Short\n  srcs: net:net35 net:_001_\n  bbox = ( 1.2, 0.5 ) - ( 1.3, 0.6 ) on Layer M2\n"
set markers [eco::read_markers $report]
check markers_read {[llength $markers] == 1 && [lindex $markers 0 1] eq {net35 _001_} && [lindex $markers 0 3] == 1200}

# extraction
puts "test: extract"
set spefs [eco::extract $block [file join $out route]]
set text [eco::read_text [dict get $spefs slow]]
check extract_spef {[string first "*D_NET" $text] > 0 && [string first "eco_r1_n2" $text] > 0}
check extract_cut_resistance {[dict get [eco::cut_resistances $block] V1] == 17.2}
finish
