# Like-pin swaps on the gcd block

source [file join [file dirname [info script]] common.tcl]
set out [file join $::env(TOOL_TEST_OUT) pin_swap]
set changes [file join $root tests cases gcd_changes pin_swap.tcl]
set block_file [file normalize $::env(TOOL_TEST_BLOCK)]
file delete -force $out
file mkdir $out
if {[info exists ::env(ELSTER_ECO_THREADS)] && $::env(ELSTER_ECO_THREADS) ne ""} {
    set eco::route_threads $::env(ELSTER_ECO_THREADS)
}

# swapped input pins of the list, by cell (NAND2, NOR2, AND3)
set swaps {_317_ {A B} _301_ {A B} _333_ {B C}}

# Net of every signal pin and port, keyed by instance and pin
proc connections {} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set nets [list [$inst getName] [[$iterm getMTerm] getName]] [$net getName]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            dict set nets [list - [$bterm getName]] [$net getName]
        }
    }
    return $nets
}

proc placements {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $found
}

# Keys whose values differ, or that only one of two dicts has
proc differences {expected actual} {
    set keys [lsort -unique [concat [dict keys $expected] [dict keys $actual]]]
    return [lmap key $keys {
        expr {[dict exists $expected $key] && [dict exists $actual $key]
            && [dict get $expected $key] eq [dict get $actual $key] ? [continue] : $key}
    }]
}

# Pins that are not where the swaps take them from the start
proc swap_problems {start now} {
    set expected $start
    dict for {cell pins} $::swaps {
        lassign $pins first second
        dict set expected [list $cell $first] [dict get $start [list $cell $second]]
        dict set expected [list $cell $second] [dict get $start [list $cell $first]]
    }
    return [differences $expected $now]
}

# True when every output function of a cell keeps its value with two inputs
# traded. A function with words other than pins, ! * + ^ and parentheses
# is an error, not a pass.
proc symmetric {cell first second} {
    set lib_cell [get_lib_cells -of_objects [get_cells $cell]]
    set inputs {}
    set functions {}
    foreach port [get_lib_pins -of_objects $lib_cell] {
        set direction [sta::liberty_port_direction $port]
        if {$direction eq "input"} {
            lappend inputs [get_full_name $port]
        } elseif {$direction eq "output" && [$port function] ne ""} {
            lappend functions [$port function]
        }
    }
    if {[llength $functions] == 0 || $first ni $inputs || $second ni $inputs} {
        error "$cell: no function of $first and $second"
    }
    foreach function $functions {
        if {![regexp {^[A-Za-z0-9_!*+^() ]+$} $function]} {
            error "$cell: function '$function' is not read"
        }
        set expression [string map {* " && " + " || "} \
            [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)}]]
        for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
            foreach name $inputs bit [lsearch -all $inputs *] {
                set value($name) [expr {($code >> $bit) & 1}]
            }
            set plain [expr $expression]
            lassign [list $value($first) $value($second)] value($second) value($first)
            if {[expr $expression] != $plain} {
                return 0
            }
        }
    }
    return 1
}

proc exit_code {command log} {
    if {[catch {exec {*}$command >& $log}]} {
        if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
            return [lindex $::errorCode 2]
        }
        return -1
    }
    return 0
}

proc replay {name list} {
    set tclsh [auto_execok tclsh]
    if {$tclsh eq ""} {
        return "no tclsh"
    }
    return [exit_code [list {*}$tclsh [file join $::root tcl elster-eco] replay $::block_file $list \
        --out [file join $::out $name]] [file join $::out $name.log]]
}

# load the block and keep its own view
set block [eco::load_block [eco::read_block $block_file]]
set block_db [ord::get_db_block]
set start [connections]
set start_places [placements]
write_verilog [file join $out start.v]

# each swap trades two inputs of a symmetric function on two nets
puts "test: swap case"
set swap_nets {}
dict for {cell pins} $swaps {
    lassign $pins first second
    set pair [list [dict get $start [list $cell $first]] [dict get $start [list $cell $second]]]
    check case_two_nets_$cell {[lindex $pair 0] ne [lindex $pair 1]} $pair
    check case_symmetric_$cell {[symmetric $cell $first $second]}
    lappend swap_nets {*}$pair
}
set swap_nets [lsort -unique $swap_nets]
check symmetry_check_sees_oa21 {![symmetric _318_ A1 B]}

# apply: each pin on the other net, nothing else moved
puts "test: apply"
set result [eco::apply_changes $changes]
check apply_all {[dict get $result applied] eq {1 2 3} && [dict size [dict get $result withdrawn]] == 0} \
    [dict get $result withdrawn]
set applied [connections]
set problems [swap_problems $start $applied]
check apply_swapped {[llength $problems] == 0} "wrong: [lrange $problems 0 5]"
check apply_placement_held {[llength [differences $start_places [placements]]] == 0}
check apply_touched_nets {[lsort [dict get $result nets]] eq $swap_nets} [dict get $result nets]
check swap_check_sees_start {[llength [swap_problems $start $start]] == 6}

# undo gives back every connection
puts "test: undo"
eco::undo_changes
set problems [differences $start [connections]]
check undo_connections {[llength $problems] == 0} "wrong: [lrange $problems 0 5]"
write_verilog [file join $out undone.v]
check undo_verilog {[eco::read_text [file join $out start.v]] eq [eco::read_text [file join $out undone.v]]}
check undo_check_sees_swap {[llength [differences $start $applied]] == 6}

# held route of the touched nets
puts "test: held route"
set result [eco::apply_changes $changes]
set routed [eco::route_edited $block [file join $out route] $changes]
check route_clean {[dict size [dict get $routed withdrawn]] == 0} [dict get $routed withdrawn]
check route_swap_nets {[lsort [dict get $routed routed]] eq $swap_nets} [dict get $routed routed]
check route_none_released {[llength [dict get $routed released]] == 0} [dict get $routed released]
set routed_def [file join $out route gcd.def]
write_def $routed_def
eco::write_tables [file join $out route]

# every routed net is whole, and the check sees a cut wire
set entries [eco::def_entries [eco::def_section [eco::read_text $routed_def] NETS]]
set open {}
foreach name $swap_nets {
    set shapes [eco::routing_shapes [eco::def_routing [dict get $entries $name]] ""]
    if {[llength $shapes] == 0 || [llength [eco::open_terminals [$block_db findNet $name] $shapes]] > 0} {
        lappend open $name
    }
}
check route_no_open {[llength $open] == 0} $open
set name [lindex $swap_nets 0]
set shapes [eco::routing_shapes [eco::def_routing [dict get $entries $name]] ""]
set cut [lsearch -all -inline -not -index 0 $shapes via]
check open_check_sees_cut {[llength $cut] < [llength $shapes]
    && [llength [eco::open_terminals [$block_db findNet $name] $cut]] > 0}

# Sections and nets in which two DEFs differ. The text outside the
# sections counts as one item, "header".
proc def_differences {first_file second_file} {
    set texts [list [eco::read_text $first_file] [eco::read_text $second_file]]
    set names {}
    foreach text $texts {
        lappend names {*}[regexp -all -inline -line {^[A-Z]+(?= \d+ ;\s*$)} $text]
    }
    set found {}
    foreach name [lsort -unique $names] {
        lassign [lmap text $texts {eco::def_section $text $name}] first second
        if {$name eq "NETS"} {
            lappend found {*}[differences [eco::def_entries $first] [eco::def_entries $second]]
        } elseif {$first ne $second} {
            lappend found $name
        }
    }
    lassign [lmap text $texts {def_outside $text}] first second
    if {$first ne $second} {
        lappend found header
    }
    return $found
}

proc def_outside {text} {
    set kept {}
    set inside ""
    foreach line [split $text "\n"] {
        if {$inside ne ""} {
            if {[regexp "^END $inside\\s*$" $line]} {
                set inside ""
            }
        } elseif {![regexp {^([A-Z]+) \d+ ;\s*$} $line -> inside]} {
            lappend kept $line
        }
    }
    return $kept
}

# the routed DEF differs from the input on the swapped nets alone
set changed [lsort [def_differences [dict get $block def] $routed_def]]
check route_def_only_swap_nets {$changed eq $swap_nets} "changed: [lrange $changed 0 9]"
set stray [lmap name $changed {expr {$name in [lrange $swap_nets 1 end] ? [continue] : $name}}]
check def_check_sees_other_net {$stray eq [lindex $swap_nets 0]} $stray

# replay of the list on the input DEF gives the routed tables
puts "test: replay"
set code [replay replay $changes]
check replay_exit {$code == 0} "exit $code, see $out/replay.log"
foreach table {connectivity placement} {
    check replay_$table {[file isfile [file join $out replay $table.tsv]] && [eco::read_text [file join $out replay $table.tsv]]
        eq [eco::read_text [file join $out route $table.tsv]]}
}
set short [file join $out short.tcl]
eco::filter_changes $changes $short {2}
set code [replay replay_short $short]
check replay_check_sees_missing_swap {$code == 0 && [eco::read_text [file join $out replay_short connectivity.tsv]]
    ne [eco::read_text [file join $out route connectivity.tsv]]} "exit $code, see $out/replay_short.log"

# a second disconnect on the wrong net is refused and leaves the design
puts "test: disconnect on the wrong net"
eco::undo_changes
check undo_after_route {[llength [differences $start [connections]]] == 0}
set lines [split [eco::read_text $changes] "\n"]
set first [lsearch -regexp $lines {^disconnect_pin }]
set second [lsearch -start [expr {$first + 1}] -regexp $lines {^disconnect_pin }]
set wrong_net [lindex [lindex $lines $first] 1]
set wrong_pin [lindex [lindex $lines $second] 2]
lset lines $second "disconnect_pin {$wrong_net} {$wrong_pin}"
set bad [file join $out wrong_net.tcl]
eco::write_text $bad [join [lrange $lines 0 [expr {$second + 2}]] "\n"]\n
puts "disconnect_pin {$wrong_net} {$wrong_pin}, with $wrong_pin on [dict get $start [list {*}[split $wrong_pin /]]]"
if {[catch {eco::apply_changes $bad} result options]} {
    set refused [expr {[lrange [dict get $options -errorcode] 0 1] eq {ECO INPUT}}]
    set message $result
} else {
    set refused [expr {[dict exists $result withdrawn 1] && [dict get $result applied] eq ""}]
    set message [expr {$refused ? [lindex [dict get $result withdrawn 1] 1] : "applied [dict get $result applied]"}]
}
puts "apply: $message"
check wrong_net_refused {$refused} $message
check wrong_net_message {[string first $wrong_pin $message] >= 0 && [string first $wrong_net $message] >= 0} $message
set problems [differences $start [connections]]
check wrong_net_design_held {[llength $problems] == 0} "changed: $problems"
eco::undo_changes
set problems [differences $start [connections]]
check wrong_net_undo {[llength $problems] == 0} "changed: $problems"
finish
