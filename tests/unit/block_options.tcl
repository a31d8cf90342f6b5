# Bad option values in a block file

source [file join [file dirname [info script]] harness.tcl]

set eco_command [env_or ECO_COMMAND [file join $root_dir bin elster-eco]]

# Make a path of the block file absolute unless it starts with a variable.
proc absolute {folder path} {
    if {[string index $path 0] in {/ $}} {
        return $path
    }
    return [file join $folder $path]
}

# Copy the block named by ECO_TEST_BLOCK into the test folder, or into a
# folder of one case under it, with its paths made absolute and the given
# option lines set, and return the copy's path.
proc block_with_options {options {case ""}} {
    if {![info exists ::env(ECO_TEST_BLOCK)] || $::env(ECO_TEST_BLOCK) eq ""} {
        abort "ECO_TEST_BLOCK is not set, so there is no routed block to derive the bad block from"
    }
    set source [file normalize $::env(ECO_TEST_BLOCK)]
    if {![file readable $source]} {
        abort "ECO_TEST_BLOCK names $source, which cannot be read"
    }
    note "deriving from $source"
    set folder [file dirname $source]
    set lines {}
    foreach line [split [read_text $source] "\n"] {
        set trimmed [string trim $line]
        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
            continue
        }
        set words $trimmed
        switch -- [lindex $words 0] {
            lef { set words [concat lef [lmap file [lrange $words 1 end] {absolute $folder $file}]] }
            def - verilog - rc { set words [list [lindex $words 0] [absolute $folder [lindex $words 1]]] }
            liberty { set words [concat [lrange $words 0 2] [lmap file [lrange $words 3 end] {absolute $folder $file}]] }
            spef - sdc { set words [list [lindex $words 0] [lindex $words 1] [absolute $folder [lindex $words 2]]] }
            extract { set words [list extract [lindex $words 1] [absolute $folder [lindex $words 2]] {*}[lrange $words 3 end]] }
            option {
                if {[dict exists $options [lindex $words 1]]} {
                    continue
                }
            }
        }
        lappend lines $words
    }
    dict for {name value} $options {
        lappend lines [list option $name $value]
        note "block file line [llength $lines]: option $name set to '$value'"
    }
    set test_dir [file join $::unit_build $::test_name {*}$case]
    file delete -force $test_dir
    file mkdir $test_dir
    set path [file join $test_dir option.block]
    write_text $path "[join $lines \n]\n"
    return $path
}

# Find the line of the block file that sets an option.
proc option_line {block name} {
    set number 0
    foreach line [split [read_text $block] "\n"] {
        incr number
        if {[lrange $line 0 1] eq [list option $name]} {
            return $number
        }
    }
    abort "[file tail $block] has no option $name line"
}

# Check that the load refused one option value and named its line.
proc expect_option_refusal {name value} {
    set block [block_with_options [list $name $value] $name]
    set number [option_line $block $name]
    expect_refusal $block $block $name
    set error_file [file join [file dirname $block] export error.txt]
    set named 0
    if {[file exists $error_file]} {
        foreach text [split [read_text $error_file] "\n"] {
            if {[string first [file tail $block] $text] >= 0 && [regexp "\\mline $number\\M" $text]
                    && [regexp "\\m$name\\M" $text]} {
                set named 1
            }
        }
    }
    check {$named} "error.txt names [file tail $block], line $number and $name in one message"
}

# Check that options.tsv gives an option the value of the block file.
proc check_option_row {rows name value} {
    set row [lsearch -inline -index 0 $rows $name]
    check {[llength $row] == 2 && [is_number [lindex $row 1]] && [lindex $row 1] == $value} \
        "options.tsv gives $name $value ([expr {[llength $row] ? [lindex $row 1] : "no row"}])"
}

# Export a block with the given options and return the rows of options.tsv.
proc export_options {options} {
    set block [block_with_options $options]
    lassign [run_export $block] code out message
    check {$code == 0} "export exits with code 0 (got $code)"
    set options_file [file join $out snapshot options.tsv]
    if {![file exists $options_file]} {
        abort "export wrote no options.tsv"
    }
    return [dict get [read_tsv $options_file] rows]
}

proc test_block_bad_trade_negative {} {
    set block [block_with_options {setup_trade_ps -2}]
    expect_refusal $block $block setup_trade_ps
}

proc test_block_bad_trade_text {} {
    set block [block_with_options {setup_trade_ps five}]
    expect_refusal $block $block setup_trade_ps
}

# A valid value must pass through to the snapshot's options.tsv.
proc test_block_trade_good {} {
    set rows [export_options {setup_trade_ps 3}]
    check_option_row $rows setup_trade_ps 3
}

# flags other than 0 or 1
proc test_block_bad_flag {} {
    foreach name {clock_moves trace side_slack_offsets} {
        note "flag $name"
        expect_option_refusal $name 2
    }
}

proc test_block_bad_tracks {} {
    expect_option_refusal spare_tracks 1.5
}

proc test_block_options_good {} {
    set rows [export_options {trade_ratio 10 side_slack_offsets 1}]
    check_option_row $rows trade_ratio 10
    check_option_row $rows side_slack_offsets 1
}

unit_test [lindex $argv 0] test_[lindex $argv 0]
