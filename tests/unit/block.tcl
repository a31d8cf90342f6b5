# Bad block input to the export command

source [file join [file dirname [info script]] harness.tcl]

set eco_command [env_or ECO_COMMAND [file join $root_dir bin elster-eco]]

# Read the block named by ECO_TEST_BLOCK as a list of its Tcl-list lines.
proc test_block {} {
    if {![info exists ::env(ECO_TEST_BLOCK)] || $::env(ECO_TEST_BLOCK) eq ""} {
        abort "ECO_TEST_BLOCK is not set, so there is no routed block to derive the bad blocks from"
    }
    set path [file normalize $::env(ECO_TEST_BLOCK)]
    if {![file readable $path]} {
        abort "ECO_TEST_BLOCK names $path, which cannot be read"
    }
    note "deriving from $path"
    set lines {}
    foreach line [split [read_text $path] "\n"] {
        set trimmed [string trim $line]
        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
            lappend lines [list comment $line]
        } else {
            lappend lines [list block $trimmed]
        }
    }
    return [dict create path $path folder [file dirname $path] lines $lines]
}

# Make a path of the block file absolute unless it starts with a variable.
proc absolute {folder path} {
    if {[string index $path 0] in {/ $}} {
        return $path
    }
    return [file join $folder $path]
}

# Rewrite the block file's paths against its own folder, so that the copy
# in the test folder reads the original files.
proc absolute_line {folder words} {
    set keyword [lindex $words 0]
    switch -- $keyword {
        lef { return [concat lef [lmap file [lrange $words 1 end] {absolute $folder $file}]] }
        def - verilog - rc { return [list $keyword [absolute $folder [lindex $words 1]]] }
        liberty { return [concat [lrange $words 0 2] [lmap file [lrange $words 3 end] {absolute $folder $file}]] }
        spef - sdc { return [list $keyword [lindex $words 1] [absolute $folder [lindex $words 2]]] }
        extract { return [list extract [lindex $words 1] [absolute $folder [lindex $words 2]] {*}[lrange $words 3 end]] }
    }
    return $words
}

# Lines of the block as word lists, with absolute paths.
proc block_lines {block} {
    set result {}
    foreach entry [dict get $block lines] {
        lassign $entry type text
        if {$type eq "block"} {
            lappend result [absolute_line [dict get $block folder] $text]
        }
    }
    return $result
}

proc block_value {lines keyword {index 1}} {
    foreach words $lines {
        if {[lindex $words 0] eq $keyword} {
            return [lindex $words $index]
        }
    }
    abort "the block file has no $keyword line"
}

# Expand $FLOW_HOME and $PLATFORM_DIR in a block path.
proc expand {path} {
    return [string map [list {$PLATFORM_DIR} $::platform_dir {$FLOW_HOME} $::flow_home] $path]
}

proc write_block {lines} {
    set folder [file join $::unit_build $::test_name]
    file delete -force $folder
    file mkdir $folder
    set path [file join $folder bad.block]
    write_text $path "[join $lines \n]\n"
    return $path
}

proc test_block_good {} {
    set lines [block_lines [test_block]]
    set block [write_block $lines]
    if {![file executable $::eco_command]} {
        abort "elster-eco command not found at $::eco_command"
    }
    set out [file join [file dirname $block] export]
    note "running elster-eco export on the unchanged block"
    lassign [run_command 1800 $::eco_command export $block --out $out] code output
    write_text [file join [file dirname $block] export.out] $output
    check {$code == 0} "export exits with code 0 (got $code)"

    # The export folder may hold the snapshot itself or a snapshot folder.
    set snapshot $out
    if {![file exists [file join $out scenes.tsv]] && [file exists [file join $out snapshot scenes.tsv]]} {
        set snapshot [file join $out snapshot]
    }
    if {![file exists [file join $snapshot scenes.tsv]]} {
        abort "export wrote no scenes.tsv in $out"
    }
    check_snapshot_form $snapshot
}

proc test_block_missing_corner {} {
    set block [test_block]
    set lines {}
    foreach words [block_lines $block] {
        if {[lindex $words 0] in {liberty spef extract} && [lindex $words 1] eq "fast"} {
            continue
        }
        lappend lines $words
    }
    expect_refusal [write_block $lines] bad.block fast
}

proc test_block_missing_mode {} {
    set lines {}
    set modes {}
    foreach words [block_lines [test_block]] {
        if {[lindex $words 0] eq "sdc"} {
            lappend modes [lindex $words 1]
            if {[llength $modes] > 1} {
                continue
            }
        }
        lappend lines $words
    }
    if {[llength $modes] < 2} {
        abort "the block has fewer than two modes to remove one from"
    }
    note "removed mode [lindex $modes 1]"
    expect_refusal [write_block $lines] bad.block mode
}

proc test_block_missing_vt {} {
    set lines {}
    foreach words [block_lines [test_block]] {
        if {[lrange $words 0 2] eq {liberty slow SLVT}} {
            continue
        }
        lappend lines $words
    }
    expect_refusal [write_block $lines] bad.block SLVT
}

# Remove the first standard-cell instance with a plain name from the Verilog.
proc test_block_def_verilog {} {
    set lines [block_lines [test_block]]
    set verilog [expand [block_value $lines verilog]]
    set text [read_text $verilog]
    if {![regexp -indices {\n\s*[A-Za-z0-9_]+_ASAP7_75t_[RLS]+\s+([A-Za-z_][A-Za-z0-9_]*)\s*\([^;]*\);} $text range name_range]} {
        abort "no standard-cell instance with a plain name found in [file tail $verilog]"
    }
    set instance [string range $text {*}$name_range]
    note "removing instance $instance from the Verilog"
    set folder [file join $::unit_build $::test_name]
    set block [write_block {}]
    set copy [file join $folder [file tail $verilog]]
    write_text $copy [string replace $text {*}$range "\n"]
    set lines [lmap words $lines {expr {[lindex $words 0] eq "verilog" ? [list verilog $copy] : $words}}]
    write_text $block "[join $lines \n]\n"
    expect_refusal $block [file tail $verilog] $instance
}

# Unplace the first placed standard cell of the DEF.
proc test_block_unplaced {} {
    set lines [block_lines [test_block]]
    set def [expand [block_value $lines def]]
    set text [read_text $def]
    set pattern {\n\s*-\s+([A-Za-z_][A-Za-z0-9_]*)\s+(?!FILLER|TAPCELL|DECAP)[A-Za-z0-9_]+_ASAP7_75t_[RLS]+[^;]*?(\+\s*PLACED\s*\(\s*-?\d+\s+-?\d+\s*\)\s*[NSEWF]+)}
    if {![regexp -indices $pattern $text - name_range placed_range]} {
        abort "no placed standard cell with a plain name found in [file tail $def]"
    }
    set instance [string range $text {*}$name_range]
    note "unplacing instance $instance in the DEF"
    set block [write_block {}]
    set copy [file join [file dirname $block] [file tail $def]]
    write_text $copy [string replace $text {*}$placed_range "+ UNPLACED"]
    set lines [lmap words $lines {expr {[lindex $words 0] eq "def" ? [list def $copy] : $words}}]
    write_text $block "[join $lines \n]\n"
    expect_refusal $block [file tail $def] $instance
}

# Drop the fakeram derates from the first mode's SDC.
proc test_block_macro_derate {} {
    set lines [block_lines [test_block]]
    set sdc [expand [block_value $lines sdc 2]]
    set kept {}
    set removed 0
    foreach line [split [read_text $sdc] "\n"] {
        if {[string match *set_timing_derate* $line] && [string match *fakeram* $line]} {
            incr removed
            continue
        }
        lappend kept $line
    }
    if {$removed == 0} {
        abort "[file tail $sdc] sets no fakeram derate, so the block has no single-view macro case"
    }
    note "removed $removed fakeram derate lines from [file tail $sdc]"
    set block [write_block {}]
    set copy [file join [file dirname $block] [file tail $sdc]]
    write_text $copy [join $kept "\n"]
    set first 1
    set result {}
    foreach words $lines {
        if {[lindex $words 0] eq "sdc" && $first} {
            set words [list sdc [lindex $words 1] $copy]
            set first 0
        }
        lappend result $words
    }
    write_text $block "[join $result \n]\n"
    expect_refusal $block [file tail $sdc] fakeram
}

proc test_block_missing_file {} {
    set lines {}
    set folder [file join $::unit_build $::test_name]
    set missing [file join $folder missing_slow.spef]
    foreach words [block_lines [test_block]] {
        if {[lrange $words 0 1] eq {spef slow}} {
            set words [list spef slow $missing]
        }
        lappend lines $words
    }
    expect_refusal [write_block $lines] missing_slow.spef missing_slow.spef
}

unit_test [lindex $argv 0] test_[lindex $argv 0]
