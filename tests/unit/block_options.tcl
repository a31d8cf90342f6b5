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

# Copy the block named by ECO_TEST_BLOCK into the test folder with its paths
# made absolute and one option line set, and return the copy's path.
proc block_with_option {name value} {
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
                if {[lindex $words 1] eq $name} {
                    continue
                }
            }
        }
        lappend lines $words
    }
    lappend lines [list option $name $value]
    note "block file: option $name set to '$value'"
    set test_dir [file join $::unit_build $::test_name]
    file delete -force $test_dir
    file mkdir $test_dir
    set path [file join $test_dir option.block]
    write_text $path "[join $lines \n]\n"
    return $path
}

proc test_block_bad_trade_negative {} {
    set block [block_with_option setup_trade_ps -2]
    expect_refusal $block $block setup_trade_ps
}

proc test_block_bad_trade_text {} {
    set block [block_with_option setup_trade_ps five]
    expect_refusal $block $block setup_trade_ps
}

# A valid value must pass through to the snapshot's options.tsv.
proc test_block_trade_good {} {
    set block [block_with_option setup_trade_ps 3]
    lassign [run_export $block] code out message
    check {$code == 0} "export exits with code 0 (got $code)"
    set options [file join $out snapshot options.tsv]
    if {![file exists $options]} {
        abort "export wrote no options.tsv"
    }
    set rows [dict get [read_tsv $options] rows]
    set row [lsearch -inline -index 0 $rows setup_trade_ps]
    check {[llength $row] == 2 && [is_number [lindex $row 1]] && [lindex $row 1] == 3} \
        "options.tsv gives setup_trade_ps 3 ([expr {[llength $row] ? [lindex $row 1] : "no row"}])"
}

unit_test [lindex $argv 0] test_[lindex $argv 0]
