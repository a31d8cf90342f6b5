# Block file reader

namespace eval eco {
    variable block_keywords {design lef def verilog liberty spef extract rc sdc option}
    variable corners {slow fast}
    variable vt_sets {RVT LVT SLVT}
    variable option_defaults {
        hold_guard_ps 5
        area_budget_pct 2.5
        search_radius_um 20
        spare_tracks 2
        max_paths 20000
        dont_use {}
        setup_trade_ps 5
        trade_ratio 0
        side_slack_offsets 0
        clock_moves 0
        trace 0
    }
}

proc eco::input_error {file object message} {
    return -code error -errorcode {ECO INPUT} "elster-eco: $file: $object: $message"
}

proc eco::expand_path {block_file dir path} {
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : ""}]
    if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
        set platform_dir $::env(PLATFORM_DIR)
    } elseif {$flow_home ne ""} {
        set platform_dir [file join $flow_home platforms asap7]
    } else {
        set platform_dir ""
    }

    foreach {name value} [list FLOW_HOME $flow_home PLATFORM_DIR $platform_dir] {
        if {([string first "\$$name" $path] >= 0 || [string first "\${$name}" $path] >= 0) && $value eq ""} {
            eco::input_error $block_file $path "\$$name is used but not set in the environment"
        }
        set path [string map [list "\${$name}" $value "\$$name" $value] $path]
    }
    if {[string first "\$" $path] >= 0} {
        eco::input_error $block_file $path "only \$FLOW_HOME and \$PLATFORM_DIR may be used in a path"
    }
    return [file normalize [file join $dir $path]]
}

proc eco::check_readable {block_file object path} {
    if {![file exists $path]} {
        eco::input_error $block_file $object "file not found: $path"
    }
    if {![file isfile $path] || ![file readable $path]} {
        eco::input_error $block_file $object "file is not readable: $path"
    }
}

proc eco::read_block {file} {
    variable block_keywords
    variable corners
    variable vt_sets
    variable option_defaults

    # open the block file
    set file [file normalize $file]
    if {![file exists $file]} {
        eco::input_error $file "block file" "file not found"
    }
    if {[catch {open $file r} channel]} {
        eco::input_error $file "block file" "cannot be read ($channel)"
    }
    set text [read $channel]
    close $channel
    set dir [file dirname $file]

    set block [dict create file $file dir $dir lef {} liberty {} spef {} \
        extract {} sdc {} modes {} options $option_defaults]
    set format_seen 0
    set line_number 0
    set option_seen {}

    foreach line [split $text "\n"] {
        incr line_number
        set trimmed [string trim $line]
        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
            continue
        }
        set where "line $line_number"
        if {[catch {llength $trimmed} count]} {
            eco::input_error $file $where "not a Tcl list"
        }
        set keyword [lindex $trimmed 0]
        set words [lrange $trimmed 1 end]

        # format line
        if {!$format_seen} {
            if {$keyword ne "elster-eco-block" || $words ne "1"} {
                eco::input_error $file $where "the first line must be 'elster-eco-block 1'"
            }
            set format_seen 1
            continue
        }

        if {$keyword ni $block_keywords} {
            eco::input_error $file "$where ($keyword)" "unknown keyword, expected one of: [join $block_keywords {, }]"
        }
        set where "$where ($keyword)"

        switch -- $keyword {
            design {
                if {[llength $words] != 1} {
                    eco::input_error $file $where "expected one top module name"
                }
                if {[dict exists $block design]} {
                    eco::input_error $file $where "design is given twice"
                }
                dict set block design [lindex $words 0]
            }
            lef {
                if {[llength $words] == 0} {
                    eco::input_error $file $where "expected one or more LEF files"
                }
                foreach path $words {
                    set path [eco::expand_path $file $dir $path]
                    eco::check_readable $file $where $path
                    dict lappend block lef $path
                }
            }
            def - verilog - rc {
                if {[llength $words] != 1} {
                    eco::input_error $file $where "expected one file"
                }
                if {[dict exists $block $keyword]} {
                    eco::input_error $file $where "$keyword is given twice"
                }
                set path [eco::expand_path $file $dir [lindex $words 0]]
                eco::check_readable $file $where $path
                dict set block $keyword $path
            }
            liberty {
                if {[llength $words] < 3} {
                    eco::input_error $file $where "expected a corner, a set and one or more files"
                }
                lassign $words corner set
                if {$corner ni $corners} {
                    eco::input_error $file $where "unknown corner '$corner', expected slow or fast"
                }
                if {$set ni [concat $vt_sets other]} {
                    eco::input_error $file $where "unknown set '$set', expected RVT, LVT, SLVT or other"
                }
                foreach path [lrange $words 2 end] {
                    set path [eco::expand_path $file $dir $path]
                    eco::check_readable $file $where $path
                    set paths {}
                    if {[dict exists $block liberty $corner $set]} {
                        set paths [dict get $block liberty $corner $set]
                    }
                    lappend paths $path
                    dict set block liberty $corner $set $paths
                }
            }
            spef {
                if {[llength $words] != 2} {
                    eco::input_error $file $where "expected a corner and one file"
                }
                lassign $words corner path
                if {$corner ni $corners} {
                    eco::input_error $file $where "unknown corner '$corner', expected slow or fast"
                }
                if {[dict exists $block spef $corner]} {
                    eco::input_error $file $where "SPEF for corner $corner is given twice"
                }
                set path [eco::expand_path $file $dir $path]
                eco::check_readable $file $where $path
                dict set block spef $corner $path
            }
            extract {
                if {[llength $words] != 3} {
                    eco::input_error $file $where "expected a corner, a rules file and max or min"
                }
                lassign $words corner path model
                if {$corner ni $corners} {
                    eco::input_error $file $where "unknown corner '$corner', expected slow or fast"
                }
                if {$model ni {max min}} {
                    eco::input_error $file $where "unknown rules corner '$model', expected max or min"
                }
                if {[dict exists $block extract $corner]} {
                    eco::input_error $file $where "extraction for corner $corner is given twice"
                }
                set path [eco::expand_path $file $dir $path]
                eco::check_readable $file $where $path
                dict set block extract $corner [dict create rules $path model $model]
            }
            sdc {
                if {[llength $words] != 2} {
                    eco::input_error $file $where "expected a mode name and one SDC file"
                }
                lassign $words mode path
                if {![regexp {^[A-Za-z][A-Za-z0-9_]*$} $mode]} {
                    eco::input_error $file $where "mode name '$mode' must be a letter followed by letters, digits or underscores"
                }
                if {[dict exists $block sdc $mode]} {
                    eco::input_error $file $where "mode $mode is given twice"
                }
                set path [eco::expand_path $file $dir $path]
                eco::check_readable $file $where $path
                dict set block sdc $mode $path
                dict lappend block modes $mode
            }
            option {
                if {[llength $words] != 2} {
                    eco::input_error $file $where "expected an option name and a value"
                }
                lassign $words name value
                if {![dict exists $option_defaults $name]} {
                    eco::input_error $file $where "unknown option '$name', expected one of: [join [dict keys $option_defaults] {, }]"
                }
                if {$name in $option_seen} {
                    eco::input_error $file $where "option $name is given twice"
                }
                if {$name eq "dont_use"} {
                    if {[catch {llength $value}]} {
                        eco::input_error $file $where "option dont_use needs a Tcl list of master patterns"
                    }
                } elseif {![regexp {^([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$} $value]
                          || ![string is double -strict $value] || $value > 1e300} {
                    eco::input_error $file $where "option $name needs a number of zero or more, not '$value'"
                }
                if {$name eq "max_paths" && (![string is integer -strict $value] || $value < 1)} {
                    eco::input_error $file $where "option max_paths needs a whole number of one or more, not '$value'"
                }
                if {$name eq "spare_tracks" && $value != floor($value)} {
                    eco::input_error $file $where "option spare_tracks needs a whole number of tracks, not '$value'"
                }
                # switches the engine takes as 0 or 1 only
                if {$name in {side_slack_offsets clock_moves trace} && $value != 0 && $value != 1} {
                    eco::input_error $file $where "option $name needs 0 or 1, not '$value'"
                }
                lappend option_seen $name
                dict set block options $name $value
            }
        }
    }

    # check completeness
    if {!$format_seen} {
        eco::input_error $file "block file" "empty, the first line must be 'elster-eco-block 1'"
    }
    foreach keyword {design def verilog rc} {
        if {![dict exists $block $keyword]} {
            eco::input_error $file $keyword "missing, the block file must name it"
        }
    }
    if {[llength [dict get $block lef]] == 0} {
        eco::input_error $file lef "missing, the block file must name the technology LEF and the cell LEFs"
    }
    foreach corner $corners {
        if {![dict exists $block liberty $corner]} {
            eco::input_error $file "corner $corner" "no liberty line names this corner"
        }
        foreach set $vt_sets {
            if {![dict exists $block liberty $corner $set]} {
                eco::input_error $file "corner $corner" "Liberty set $set is missing"
            }
        }
        if {![dict exists $block spef $corner]} {
            eco::input_error $file "corner $corner" "no spef line names this corner"
        }
        if {![dict exists $block extract $corner]} {
            eco::input_error $file "corner $corner" "no extract line names this corner"
        }
    }
    if {[llength [dict get $block modes]] < 2} {
        eco::input_error $file sdc "a functional and a second mode are needed, the block file names [llength [dict get $block modes]]"
    }

    # list the Liberty files once each
    set libraries {}
    foreach corner $corners {
        dict for {set paths} [dict get $block liberty $corner] {
            foreach path $paths {
                if {[lsearch -exact $libraries $path] < 0} {
                    lappend libraries $path
                }
            }
        }
    }
    dict set block libraries $libraries
    dict set block corners $corners
    return $block
}

# scene names in snapshot order
proc eco::scene_names {block} {
    set scenes {}
    foreach mode [dict get $block modes] {
        foreach corner [dict get $block corners] {
            lappend scenes $mode.$corner
        }
    }
    return $scenes
}

proc eco::liberty_files {block corner} {
    set files {}
    dict for {set paths} [dict get $block liberty $corner] {
        lappend files {*}$paths
    }
    return $files
}
