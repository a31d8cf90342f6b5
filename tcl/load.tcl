# Block loading and input checks

namespace eval eco {
    variable single_view_derate 0.10
    variable loaded {}
    variable scene_parasitics 0
    variable current_spef {}
    variable estimated_nets {}
}

proc eco::step {label body} {
    set started [clock milliseconds]
    set code [catch {uplevel 1 $body} result options]
    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    if {$code == 1} {
        puts [format "elster-eco: %-28s failed after %.1f s" $label $seconds]
    } else {
        puts [format "elster-eco: %-28s %7.1f s" $label $seconds]
    }
    flush stdout
    return -options $options $result
}

proc eco::peak_memory_mb {} {
    if {[catch {open /proc/self/status r} channel]} {
        return -
    }
    set text [read $channel]
    close $channel
    if {[regexp {VmHWM:\s+(\d+)\s+kB} $text -> kb]} {
        return [expr {$kb / 1024}]
    }
    return -
}

# Run an OpenROAD command that reads FILE, and turn its error into an
# input error that names the file.
proc eco::read_input {file object body} {
    if {[catch {uplevel 1 $body} message]} {
        set message [lindex [split [string trim $message] "\n"] 0]
        eco::input_error $file $object $message
    }
}

proc eco::first_match {file pattern {max_lines 400}} {
    if {[string match *.gz $file]} {
        set channel [open $file rb]
        zlib push gunzip $channel
    } else {
        set channel [open $file r]
    }
    set found ""
    for {set count 0} {$count < $max_lines && [gets $channel line] >= 0} {incr count} {
        if {[regexp $pattern $line -> found]} {
            break
        }
    }
    close $channel
    return $found
}

# Top-module instances of a Verilog netlist as {name master ...}, with
# module instances flattened into hierarchical names.
proc eco::verilog_instances {file top} {
    set channel [open $file r]
    set text [read $channel]
    close $channel

    # drop comments and attributes
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all -line {//.*$} $text "" text
    regsub -all -line {\(\*.*?\*\)} $text " " text

    # Instances start a line with a master and a name before the opening
    # parenthesis, which is how write_verilog and Yosys lay them out.
    set keywords {module macromodule input output inout wire reg assign
        supply0 supply1 tri wand wor parameter localparam genvar integer
        real time always initial function task specify generate endmodule}
    set modules {}
    set module ""
    foreach {whole first second} [regexp -all -inline -line \
            {^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(} $text] {
        if {$first eq "module" || $first eq "macromodule"} {
            set module [string trimleft $second "\\"]
            dict set modules $module {}
            continue
        }
        if {$first in $keywords || $module eq ""} {
            continue
        }
        dict lappend modules $module [string trimleft $second "\\"] [string trimleft $first "\\"]
    }
    if {![dict exists $modules $top]} {
        eco::input_error $file "module $top" "the Verilog has no module named after the design"
    }

    set result {}
    set pending [list {} $top]
    while {[llength $pending] > 0} {
        set pending [lassign $pending prefix module]
        foreach {instance master} [dict get $modules $module] {
            if {[dict exists $modules $master]} {
                lappend pending "$prefix$instance/" $master
            } else {
                lappend result "$prefix$instance" $master
            }
        }
    }
    return $result
}

proc eco::count_of {count noun} {
    return "$count $noun[expr {$count == 1 ? {} : {s}}]"
}

proc eco::physical_only {master} {
    foreach pattern {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
        if {[string match $pattern [$master getType]]} {
            return 1
        }
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

proc eco::name_key {name} {
    return [string map {\\ {}} $name]
}

proc eco::spef_divider {file} {
    set divider [eco::first_match $file {^\*DIVIDER\s+(\S)}]
    return [expr {$divider eq "" ? "/" : $divider}]
}

# Read a corner's SPEF. Before the first estimate on edited nets the
# scenes share one set of parasitics for each corner, named after the
# corner. The estimator replaces those with one set for each scene, named
# after the scene, so from then on the file is read into each scene of the
# corner. Reading a corner drops the estimates on its nets.
proc eco::read_spef_file {corner file} {
    variable scene_parasitics
    variable current_spef
    variable estimated_nets
    variable loaded
    set names [list $corner]
    if {$scene_parasitics} {
        set names [lmap mode [dict get $loaded modes] {string cat $mode . $corner}]
    }

    # Read with the file's own divider so that flat names keep their
    # slashes, then go back to the default for later commands.
    foreach name $names {
        sta::set_path_divider [eco::spef_divider $file]
        set code [catch {read_spef -name $name $file} message]
        sta::set_path_divider /
        if {$code} {
            return -code error $message
        }
    }
    dict set current_spef $corner $file
    set estimated_nets {}
}

# The signoff SDC helper (at_mean_arrival) measures clock arrivals from
# every timing tag at the registers, which in this session include the other
# scenes' tags. While the SDCs are read, two guards make it see the scene
# whose SDC is read, as in a single-scene session:
#   - each time an SDC sources the helper, its tag reader is wrapped so that
#     only the current scene's arrivals are kept;
#   - a clock of another scene, which the lookup in the current mode does
#     not find, gets a stand-in clock of the current mode while the helper
#     reads its tags, and those figures are then dropped.
proc eco::guard_clock_lookup {} {
    variable reading_scene
    if {[info commands ::eco::find_clock_in_mode] ne ""} {
        return
    }
    rename ::sta::find_clock ::eco::find_clock_in_mode
    proc ::sta::find_clock {name} {
        set clock [::eco::find_clock_in_mode $name]
        if {$clock eq "NULL" && [info level] > 1
                && [uplevel 1 {namespace current}] eq "::clock_arrival"} {
            set clock [lindex [sta::all_clocks] 0]
        }
        return $clock
    }
    rename ::source ::eco::tcl_source
    proc ::source {args} {
        set code [catch {uplevel 1 [list ::eco::tcl_source {*}$args]} result options]
        if {[info commands ::clock_arrival::edges] ne ""
                && [string first eco::reading_scene [info body ::clock_arrival::edges]] < 0} {
            if {[info commands ::clock_arrival::edges_of_all_scenes] ne ""} {
                rename ::clock_arrival::edges_of_all_scenes {}
            }
            rename ::clock_arrival::edges ::clock_arrival::edges_of_all_scenes
            proc ::clock_arrival::edges {vertex edge side} {
                dict filter [edges_of_all_scenes $vertex $edge $side] script {key time} {
                    expr {[lindex $key 1] eq $::eco::reading_scene}
                }
            }
        }
        return -options $options $result
    }
}

proc eco::release_clock_lookup {} {
    if {[info commands ::eco::find_clock_in_mode] ne ""} {
        rename ::sta::find_clock {}
        rename ::eco::find_clock_in_mode ::sta::find_clock
        rename ::source {}
        rename ::eco::tcl_source ::source
    }
}

proc eco::load_block {block args} {
    variable loaded

    # parse options
    if {[llength $args] % 2} {
        error "elster-eco: eco::load_block: option [lindex $args end] needs a value"
    }
    set odb ""
    set spef [dict get $block spef]
    foreach {option value} $args {
        switch -- $option {
            -odb {
                set odb [file normalize $value]
                eco::check_readable $odb odb $odb
            }
            -verilog {
                set value [file normalize $value]
                eco::check_readable $value verilog $value
                dict set block verilog $value
            }
            -spef {
                foreach {corner path} $value {
                    if {$corner ni [dict get $block corners]} {
                        eco::input_error $path "corner $corner" "unknown corner, expected slow or fast"
                    }
                    set path [file normalize $path]
                    eco::check_readable $path spef $path
                    dict set spef $corner $path
                }
            }
            default {
                error "elster-eco: eco::load_block: unknown option $option"
            }
        }
    }
    dict set block spef $spef
    set design [dict get $block design]
    set def_file [dict get $block def]
    set verilog_file [dict get $block verilog]
    set layout_file [expr {$odb ne "" ? $odb : $def_file}]

    # check file headers
    eco::step "check headers" {
        if {$odb eq ""} {
            set def_design [eco::first_match $def_file {^\s*DESIGN\s+(\S+)\s*;}]
            if {$def_design eq ""} {
                eco::input_error $def_file DESIGN "no DESIGN statement in the DEF header"
            }
            if {$def_design ne $design} {
                eco::input_error $def_file "DESIGN $def_design" "the block file names design $design"
            }
        }
        dict for {corner path} $spef {
            set spef_design [eco::first_match $path {^\*DESIGN\s+"?([^"\s]+)"?}]
            if {$spef_design eq ""} {
                eco::input_error $path "*DESIGN" "no *DESIGN line in the SPEF header"
            }
            if {$spef_design ne $design} {
                eco::input_error $path "*DESIGN $spef_design" "the block's design is $design"
            }
        }
    }

    # parse the netlist
    eco::step "read Verilog" {
        set verilog_instances [eco::verilog_instances $verilog_file $design]
    }

    # read LEF and Liberty
    eco::step "read LEF" {
        set first 1
        foreach path [dict get $block lef] {
            eco::read_input $path LEF {
                if {$first} {
                    read_lef -tech -library $path
                } else {
                    read_lef -library $path
                }
            }
            set first 0
        }
        if {[[ord::get_db] getTech] eq "NULL" || [llength [[[ord::get_db] getTech] getLayers]] == 0} {
            eco::input_error [lindex [dict get $block lef] 0] LEF "the first LEF defines no technology layers"
        }
    }

    # The first corner read links the netlist, and the other corner's cells
    # are mapped onto it arc by arc. The FF RVT library has non-unate XOR,
    # XNOR and half-adder arcs that the SS library lacks, so the fast corner
    # is read first: its arcs then all time as in a fast-only session.
    eco::step "read Liberty" {
        suppress_message STA 1212
        set order {}
        foreach corner [lreverse [dict get $block corners]] {
            foreach path [eco::liberty_files $block $corner] {
                if {$path ni $order} {
                    lappend order $path
                }
            }
        }
        foreach path $order {
            eco::read_input $path Liberty {read_liberty $path}
        }
        set library_of {}
        foreach library [get_libs *] {
            dict set library_of [file normalize [get_property $library filename]] $library
        }
        foreach path [dict get $block libraries] {
            if {![dict exists $library_of $path]} {
                eco::input_error $path Liberty "no library was read from this file"
            }
        }
        eco::check_liberty_sets $block $library_of
    }

    # read the layout
    eco::step "read [expr {$odb ne {} ? {odb} : {DEF}}]" {
        if {$odb ne ""} {
            eco::read_input $odb odb {read_db $odb}
            set top [[ord::get_db_block] getName]
            if {$top ne $design} {
                eco::input_error $odb "block $top" "the block file names design $design"
            }
        } else {
            eco::read_input $def_file DEF {read_def $def_file}
        }
    }

    eco::step "check layout" {
        eco::check_layout $block $layout_file $verilog_file $verilog_instances
        eco::check_liberty_cover $block $layout_file $library_of
    }

    # Read the parasitics and define the scenes ahead of the SDCs, so that
    # an SDC that measures clock arrivals (at_mean_arrival) sees the
    # extracted layout at every corner.
    eco::step "read SPEF" {
        foreach corner [dict get $block corners] {
            set path [dict get $spef $corner]
            eco::read_input $path SPEF {eco::read_spef_file $corner $path}
        }
        foreach scene [eco::scene_names $block] {
            sta::set_mode_cmd $scene
            define_scene $scene -mode $scene \
                -liberty [eco::liberty_files $block [lindex [split $scene .] end]] \
                -spef [lindex [split $scene .] end]
        }
    }

    # Each scene gets a timer mode of its own, holding its own copy of its
    # mode's SDC. With both corners under one timer mode, a generated clock's
    # latency mixes the corners (coremux of memctl_small timed up to 56 ps
    # away from single-scene sessions).
    eco::step "read SDC" {
        set ::clock_tree_built 1
        eco::guard_clock_lookup
        foreach scene [eco::scene_names $block] {
            set mode [lindex [split $scene .] 0]
            set sdc_file [dict get $block sdc $mode]
            sta::set_cmd_scene [sta::find_scene $scene]

            # The helper's record of ports with a reference-pin input delay
            # belongs to one mode's constraints.
            if {[info exists ::clock_arrival::referenced]} {
                set ::clock_arrival::referenced {}
            }
            set ::eco::reading_scene $scene
            set code [catch {read_sdc -mode $scene $sdc_file} message]
            if {$code} {
                eco::release_clock_lookup
                set message [lindex [split [string trim $message] "\n"] 0]
                if {[regexp {, (\d+) ([A-Z]+-\d+)$} $message -> line code]} {
                    set message "line $line: $code (the timer's message is in the log above)"
                }
                eco::input_error $sdc_file "mode $mode" $message
            }
        }
        eco::release_clock_lookup

        # Read the SPEF again, as signoff does after its SDC. Once an SDC has
        # asked for arrivals, the timer keeps each driver's reduced load
        # model, which a later SDC's set_load does not reach (an output
        # port's wire went missing at the fast corner of memctl_small).
        foreach corner [dict get $block corners] {
            eco::read_spef_file $corner [dict get $spef $corner]
        }
        sta::set_analysis_type_cmd on_chip_variation
        sta::set_recovery_removal_checks_enabled 1
        sta::set_gated_clk_checks_enabled 1

        # The routed clock tree is timed as built. A timer mode is selected
        # through its scene because set_mode does not switch the command
        # mode once scenes exist.
        foreach scene [eco::scene_names $block] {
            sta::set_cmd_scene [sta::find_scene $scene]
            foreach clock [all_clocks] {
                if {![$clock is_virtual]} {
                    set_propagated_clock $clock
                }
            }
        }
        eco::select_mode $block [lindex [dict get $block modes] 0]
    }

    eco::step "check derates" {
        set derates [eco::mode_derates $block]
        eco::check_single_view_derates $block $library_of $derates
        dict set block derates $derates
    }

    # rc for edited nets
    eco::step "read rc" {
        set rc_file [dict get $block rc]
        eco::read_input $rc_file rc {uplevel #0 [list source $rc_file]}
    }

    dict set block library_of $library_of
    dict set block layout $layout_file
    set loaded $block
    return $block
}

# Every Liberty file under a Vt set must hold only that set's cells and
# be characterised at its corner's supply (SS 0.63 V, FF 0.77 V).
proc eco::check_liberty_sets {block library_of} {
    set suffix {RVT _R LVT _L SLVT _SL}
    set supply {slow 0.63 fast 0.77}
    foreach corner [dict get $block corners] {
        dict for {set paths} [dict get $block liberty $corner] {
            foreach path $paths {
                set library [dict get $library_of $path]
                set conditions [$library default_operating_conditions]
                if {$set ne "other" && $conditions ne "NULL"
                        && abs([$conditions voltage] - [dict get $supply $corner]) > 0.005} {
                    eco::input_error $path "operating conditions" [format \
                        "characterised at %.2f V and %.0f C, but corner %s needs %.2f V" [$conditions voltage] \
                        [$conditions temperature] $corner [dict get $supply $corner]]
                }
                set cells [$library find_liberty_cells_matching * 0 0]
                foreach cell $cells {
                    if {$set ne "other" && ![string match "*_ASAP7_75t[dict get $suffix $set]" [$cell name]]} {
                        eco::input_error $path "cell [$cell name]" "not an ASAP7 $set cell, but the block file lists this file under $corner $set"
                    }
                }
                if {[llength $cells] == 0} {
                    eco::input_error $path Liberty "the library holds no cells"
                }
            }
        }
    }
}

proc eco::check_layout {block layout_file verilog_file verilog_instances} {
    set db_block [ord::get_db_block]

    # rows on ASAP7 sites
    set rows [$db_block getRows]
    if {[llength $rows] == 0} {
        eco::input_error $layout_file ROWS "the layout has no rows"
    }
    foreach row $rows {
        set site [[$row getSite] getName]
        if {![regexp {^asap7sc7p5t(_pg)?$} $site]} {
            eco::input_error $layout_file "row [$row getName]" "site $site is not an ASAP7 site"
        }
    }

    # placement and netlist agreement
    set verilog_masters {}
    foreach {name master} $verilog_instances {
        dict set verilog_masters [eco::name_key $name] $master
    }
    set unplaced {}
    set missing {}
    foreach inst [$db_block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {NONE UNPLACED}} {
            lappend unplaced [$inst getName]
        }
        set master [$inst getMaster]
        if {[eco::physical_only $master]} {
            continue
        }
        set key [eco::name_key [$inst getName]]
        if {![dict exists $verilog_masters $key]} {
            lappend missing [$inst getName]
            continue
        }
        set verilog_master [dict get $verilog_masters $key]
        if {$verilog_master ne [$master getName]} {
            eco::input_error $verilog_file "instance $key" "master $verilog_master, but the layout has [$master getName]"
        }
        dict unset verilog_masters $key
    }
    if {[llength $unplaced] > 0} {
        eco::input_error $layout_file "instance [lindex $unplaced 0]" \
            "not placed, [eco::count_of [llength $unplaced] {unplaced instance}] in all"
    }
    if {[llength $missing] > 0} {
        eco::input_error $verilog_file "instance [lindex $missing 0]" \
            "in the layout but not in the Verilog, [eco::count_of [llength $missing] instance] missing in all"
    }
    if {[dict size $verilog_masters] > 0} {
        eco::input_error $layout_file "instance [lindex [dict keys $verilog_masters] 0]" \
            "in the Verilog but not in the layout, [eco::count_of [dict size $verilog_masters] instance] missing in all"
    }
}

# Every logic master in the layout needs a Liberty cell at both corners.
proc eco::check_liberty_cover {block layout_file library_of} {
    set used {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![eco::physical_only $master]} {
            dict set used [$master getName] [$inst getName]
        }
    }
    foreach corner [dict get $block corners] {
        set found {}
        foreach path [eco::liberty_files $block $corner] {
            foreach cell [[dict get $library_of $path] find_liberty_cells_matching * 0 0] {
                dict set found [$cell name] 1
            }
        }
        dict for {master instance} $used {
            if {![dict exists $found $master]} {
                eco::input_error $layout_file "master $master" \
                    "no Liberty file of corner $corner holds it (instance $instance)"
            }
        }
    }
}

# Timing derates of each mode, read back from the timer with write_sdc.
proc eco::mode_derates {block} {
    set derates {}
    set temporary [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] elster-eco-[pid]-derate.sdc]
    foreach mode [dict get $block modes] {
        eco::select_mode $block $mode
        write_sdc -no_timestamp $temporary
        set channel [open $temporary r]
        set text [read $channel]
        close $channel
        file delete $temporary

        set entries {}
        foreach line [split $text "\n"] {
            if {![string match "set_timing_derate *" $line]} {
                continue
            }
            # A line without a delay kind applies to cells and nets alike.
            set kinds {}
            foreach {flag kind} {-cell_delay cell -net_delay net -cell_check check} {
                if {[string match "*$flag*" $line]} {
                    lappend kinds $kind
                }
            }
            if {[llength $kinds] == 0} {
                set kinds {cell net}
            }
            set side [expr {[string match "*-early*" $line] ? "early" : "late"}]
            set target "*"
            if {[regexp {\[get_lib_cells\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
                set target [list lib_cells $names]
            } elseif {[regexp {\[get_cells\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
                set target [list cells $names]
            }
            if {![regexp {\s(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s*(\[|$)} $line -> value]} {
                error "elster-eco: mode $mode: unparsed derate line written by the timer: $line"
            }
            foreach kind $kinds {
                lappend entries [dict create kind $kind side $side target $target value $value]
            }
        }
        dict set derates $mode $entries
    }
    eco::select_mode $block [lindex [dict get $block modes] 0]
    return $derates
}

proc eco::select_mode {block mode} {
    sta::set_cmd_scene [sta::find_scene $mode.[lindex [dict get $block corners] 0]]
}

# The global factor of one kind and side, 1.0 when the mode sets none.
proc eco::global_derate {derates mode kind side} {
    set value 1.0
    foreach entry [dict get $derates $mode] {
        if {[dict get $entry kind] eq $kind && [dict get $entry side] eq $side && [dict get $entry target] eq "*"} {
            set value [dict get $entry value]
        }
    }
    return $value
}

# A single-view cell is one whose Liberty file serves both corners.
proc eco::check_single_view_derates {block library_of derates} {
    variable single_view_derate
    set corners [dict get $block corners]
    set shared {}
    foreach path [eco::liberty_files $block [lindex $corners 0]] {
        if {$path in [eco::liberty_files $block [lindex $corners 1]]} {
            lappend shared $path
        }
    }
    if {[llength $shared] == 0} {
        return
    }

    set used {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set used [[$inst getMaster] getName] 1
    }
    foreach path $shared {
        foreach cell [[dict get $library_of $path] find_liberty_cells_matching * 0 0] {
            set cell [$cell name]
            if {![dict exists $used $cell]} {
                continue
            }
            foreach mode [dict get $block modes] {
                foreach side {early late} {
                    set value [eco::global_derate $derates $mode cell $side]
                    foreach entry [dict get $derates $mode] {
                        if {[dict get $entry kind] ne "cell" || [dict get $entry side] ne $side} {
                            continue
                        }
                        lassign [dict get $entry target] type names
                        if {$type eq "lib_cells"} {
                            foreach name $names {
                                if {[string match [lindex [split $name /] end] $cell]} {
                                    set value [dict get $entry value]
                                }
                            }
                        }
                    }
                    if {$side eq "early"} {
                        set needed [format %.2f [expr {1.0 - $single_view_derate}]]
                        set short [expr {$value > $needed + 1e-6}]
                        set bound "or less"
                        set article an
                    } else {
                        set needed [format %.2f [expr {1.0 + $single_view_derate}]]
                        set short [expr {$value < $needed - 1e-6}]
                        set bound "or more"
                        set article a
                    }
                    if {$short} {
                        eco::input_error [dict get $block sdc $mode] "lib cell $cell" \
                            "has one Liberty view for both corners and needs $article $side cell derate of $needed $bound in mode $mode, the mode sets $value"
                    }
                }
            }
        }
    }
}
