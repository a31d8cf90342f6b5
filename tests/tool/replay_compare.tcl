#!/usr/bin/env tclsh
# Replay comparison

# Dump mode: inside openroad, write one DEF's tables
if {[info commands ord::get_db] ne ""} {
    foreach lef $::env(COMPARE_LEFS) {
        read_lef $lef
    }
    read_def $::env(COMPARE_DEF)
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set cells {}
    set pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master getType] ne "CORE_SPACER"} {
            lassign [$inst getLocation] x y
            lappend cells [join [list $name [$master getName] [format %.3f [expr {double($x) / $units}]] \
                [format %.3f [expr {double($y) / $units}]] [$inst getOrient]] "\t"]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            lappend pins "$name/[[$iterm getMTerm] getName]\t[expr {$net eq {NULL} ? {-} : [$net getName]}]"
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$bterm getNet]
        lappend pins "[$bterm getName]\t[expr {$net eq {NULL} ? {-} : [$net getName]}]"
    }
    foreach {file rows} [list cells.tsv $cells pins.tsv $pins] {
        set channel [open [file join $::env(COMPARE_OUT) $file] w]
        puts $channel [join [lsort $rows] "\n"]
        close $channel
    }
    puts "compare: [llength $cells] cells and [llength $pins] pins written"
    exit 0
}

proc fail {message} {
    puts stderr "replay compare: $message"
    exit 2
}

proc read_lines {path} {
    if {[catch {open $path} channel]} {
        fail "cannot read $path"
    }
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    return $lines
}

# parse the arguments
set block_file ""
set out ""
set defs {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -glob -- $word {
        --block { set block_file [lindex $argv [incr i]] }
        --out { set out [lindex $argv [incr i]] }
        -* { fail "unknown option $word" }
        default { lappend defs [file normalize $word] }
    }
}
if {$block_file eq "" || $out eq "" || [llength $defs] != 2} {
    fail "usage: replay_compare.tcl --block START.block --out DIR DELIVERED.def REPLAYED.def"
}

# LEF files from the block file
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$flow_home/platforms/asap7"}]
set lefs {}
foreach line [read_lines $block_file] {
    if {[lindex $line 0] eq "lef"} {
        foreach path [lrange $line 1 end] {
            set path [string map [list {$PLATFORM_DIR} $platform_dir {$FLOW_HOME} $flow_home] $path]
            lappend lefs [file join [file dirname [file normalize $block_file]] $path]
        }
    }
}
if {![llength $lefs]} {
    fail "$block_file names no LEF"
}
foreach path [concat $lefs $defs] {
    if {![file readable $path]} {
        fail "$path is missing"
    }
}

# Write each block's tables in its own openroad session
file mkdir $out
set script [file normalize [info script]]
set sides {delivered replayed}
foreach side $sides def $defs {
    set dir [file join $out $side]
    file delete -force $dir
    file mkdir $dir
    puts "replay compare: reading $def"
    set log [file join $dir read.log]
    set code [catch {exec env COMPARE_LEFS=$lefs COMPARE_DEF=$def COMPARE_OUT=$dir \
        openroad -no_init -no_splash -exit $script > $log 2>@1}]
    if {$code || ![file exists [file join $dir pins.tsv]]} {
        fail "$def could not be read (see $log)"
    }
}

# Compare the tables row by row. Any difference exits 1, and a block that
# cannot be read exits 2 above.
set differences 0
foreach table {cells pins} what {"cell (name, master, x, y, orientation)" "pin connection (pin, net)"} {
    set tables {}
    foreach side $sides {
        set rows {}
        foreach line [read_lines [file join $out $side $table.tsv]] {
            dict set rows [lindex [split $line "\t"] 0] $line
        }
        dict set tables $side $rows
    }
    set delivered [dict get $tables delivered]
    set replayed [dict get $tables replayed]
    set found {}
    dict for {key line} $delivered {
        if {![dict exists $replayed $key]} {
            lappend found "only delivered: $line"
        } elseif {[dict get $replayed $key] ne $line} {
            lappend found "delivered: $line | replayed: [dict get $replayed $key]"
        }
    }
    dict for {key line} $replayed {
        if {![dict exists $delivered $key]} {
            lappend found "only replayed: $line"
        }
    }
    puts "replay compare: [dict size $delivered] delivered and [dict size $replayed] replayed rows of $what,\
        [llength $found] differ"
    foreach item [lrange $found 0 19] {
        puts "  $item"
    }
    if {[llength $found] > 20} {
        puts "  ... and [expr {[llength $found] - 20}] more"
    }
    incr differences [llength $found]
}
if {$differences} {
    puts "replay compare: FAIL, $differences differences"
    exit 1
}
puts "replay compare: PASS, netlist and placement equal"
exit 0
