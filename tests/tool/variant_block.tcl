#!/usr/bin/env tclsh
# Block file with its own constraints
#
# tclsh tests/tool/variant_block.tcl START_BLOCK OUT_BLOCK MODE=SDC ...

if {[llength $argv] < 3} {
    puts stderr "usage: variant_block.tcl START_BLOCK OUT_BLOCK MODE=SDC ..."
    exit 2
}
set start_block [file normalize [lindex $argv 0]]
set out_block [file normalize [lindex $argv 1]]
set start_dir [file dirname $start_block]

# collect the new modes in their order
set modes {}
foreach word [lrange $argv 2 end] {
    if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $word -> mode sdc]} {
        puts stderr "variant_block: want MODE=SDC, got $word"
        exit 2
    }
    if {![file readable $sdc]} {
        puts stderr "variant_block: $sdc is missing"
        exit 2
    }
    lappend modes $mode [file normalize $sdc]
}

if {[catch {open $start_block} channel]} {
    puts stderr "variant_block: cannot read $start_block"
    exit 2
}
set lines [split [read $channel] "\n"]
close $channel
if {[lindex $lines 0] ne "elster-eco-block 1"} {
    puts stderr "variant_block: $start_block has no format line"
    exit 2
}

# Make every path of the start's block absolute, so that the new block can
# live in another folder. Paths under $PLATFORM_DIR or $FLOW_HOME stay.
set out_lines [list [lindex $lines 0] "# $start_block with the constraints of [join [dict keys $modes] { and }] replaced"]
set written 0
foreach line [lrange $lines 1 end] {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$keyword eq "sdc"} {
        if {!$written} {
            dict for {mode sdc} $modes { lappend out_lines "sdc $mode $sdc" }
            set written 1
        }
        continue
    }
    if {$keyword eq "" || [string index $keyword 0] eq "#" || $keyword eq "option" || $keyword eq "design"} {
        lappend out_lines $line
        continue
    }
    set rebuilt [list $keyword]
    foreach word [lrange $words 1 end] {
        if {[string index $word 0] ne "\$" && [file pathtype $word] eq "relative" \
                && [file exists [file join $start_dir $word]]} {
            set word [file join $start_dir $word]
        }
        lappend rebuilt $word
    }
    lappend out_lines [join $rebuilt " "]
}
if {!$written} {
    puts stderr "variant_block: $start_block names no sdc"
    exit 2
}

file mkdir [file dirname $out_block]
set channel [open $out_block w]
puts $channel [join $out_lines "\n"]
close $channel
puts "variant_block: wrote $out_block"
