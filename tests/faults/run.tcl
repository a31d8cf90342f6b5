#!/usr/bin/env tclsh
# Planted fault runner

package require Tcl 8.6
package require json
package require sha256

set usage "usage: run.tcl \[--table FILE\] \[--out DIR\] \[--jobs N\] \[--only ID\]... \[--catcher NAME\]... \[--gcd-start DIR\]
       \[--signoff-config FILE\] \[--signoff-database FILE\] \[-D NAME=VALUE\]..."
set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
set table [file join $here faults.tsv]
set out [file join $root build faults]
set jobs 3
set only {}
set catchers {}
set gcd_start [file join $root build gcd start]
set small_start [file join $root build memctl-small start]
set signoff_config signoff/memctl.toml
set signoff_database [file join $small_start memctl_small.odb]
set defines {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set option [lindex $argv $i]
    set value [lindex $argv [incr i]]
    switch -- $option {
        --table { set table [file normalize $value] }
        --out { set out [file normalize $value] }
        --jobs { set jobs $value }
        --only { lappend only $value }
        --catcher { lappend catchers $value }
        --gcd-start { set gcd_start [file normalize $value] }
        --signoff-config { set signoff_config $value }
        --signoff-database { set signoff_database [file normalize $value] }
        -D { lappend defines $value }
        default { puts stderr $usage; exit 2 }
    }
}
if {![string is integer -strict $jobs] || $jobs < 1} {
    puts stderr $usage
    exit 2
}
set started [clock seconds]

# Run ctest and make with their own job counts. Under make's jobserver, ctest
# takes one token and runs the suite one test at a time.
unset -nocomplain ::env(MAKEFLAGS) ::env(MFLAGS)

proc say {text} {
    puts "faults: $text"
    flush stdout
}

proc stop {text} {
    puts stderr "faults: $text"
    puts "0 passed, 1 failed"
    exit 1
}

proc read_file {path} {
    set channel [open $path r]
    fconfigure $channel -translation binary
    set data [read $channel]
    close $channel
    return $data
}

proc write_file {path data} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    fconfigure $channel -translation binary
    puts -nonewline $channel $data
    close $channel
}

proc hash {text} {
    return [sha2::sha256 -hex -- $text]
}

proc quote {text} {
    return '[string map {' '\\''} $text]'
}

# Table

set columns {id drawn file anchor operator original mutated catcher check status}
set code_operators {relational negate plus_minus constant delete true_false}
set operator_list [dict create unit $code_operators tool $code_operators sdc {scale delete}]
if {![file readable $table]} {
    stop "no table at $table"
}
set rows {}
set number 0
foreach line [split [read_file $table] "\n"] {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line "\t"]
    if {$fields eq $columns} {
        continue
    }
    if {[llength $fields] != [llength $columns]} {
        stop "$table: line $number has [llength $fields] fields, not [llength $columns]"
    }
    set row [dict create line $number]
    foreach name $columns value $fields {
        dict set row $name $value
    }
    set id [dict get $row id]
    if {![regexp {^f[0-9]+$} $id] || [dict exists $rows $id]} {
        stop "$table: line $number: id '$id' is malformed or given twice"
    }
    if {![dict exists $operator_list [dict get $row catcher]]} {
        stop "$table: line $number: unknown catcher '[dict get $row catcher]'"
    }
    if {[dict get $row operator] ni [dict get $operator_list [dict get $row catcher]]} {
        stop "$table: line $number: operator '[dict get $row operator]' is not in the list for [dict get $row catcher]"
    }
    if {![regexp {^(open|caught|equivalent: .+|removed: .+)$} [dict get $row status]]} {
        stop "$table: line $number: status '[dict get $row status]' is not open, caught, equivalent: REASON or removed: REASON"
    }
    dict set rows $id $row
}
foreach id $only {
    if {![dict exists $rows $id]} {
        stop "no row $id in $table"
    }
}

foreach catcher $catchers {
    if {![dict exists $operator_list $catcher]} {
        stop "unknown catcher '$catcher'"
    }
}

set live {}
dict for {id row} $rows {
    if {[llength $only] && $id ni $only} {
        continue
    }
    if {[llength $catchers] && [dict get $row catcher] ni $catchers} {
        continue
    }
    if {[regexp {^(equivalent|removed): } [dict get $row status]]} {
        say "$id skipped, [dict get $row status]"
        continue
    }
    lappend live $id
}
if {[llength $live] == 0} {
    stop "no open or caught rows to judge"
}

# The reduced start runs at its own period, which its flow writes into its
# SDCs. The catcher writes the same into copies of the tree's SDCs, so that a
# planted fault reaches the check and the periods match design_small.json.
set small_period {}
if {$signoff_config eq "signoff/memctl.toml" && [llength $defines] == 0
        && "sdc" in [lmap id $live {dict get $rows $id catcher}]} {
    set defines [list result=$small_start start=$small_start top=memctl_small design=tests/cases/memctl/design_small.json]
    set channel [open [file join $small_start sdc func.sdc]]
    regexp -line {^set core_period (\d+)$} [read $channel] -> small_period
    close $channel
    if {$small_period eq ""} {
        puts stderr "faults: no core_period in [file join $small_start sdc func.sdc]"
        exit 2
    }
}

# Tracked files

set paths {}
foreach path [split [exec git -C $root ls-files] "\n"] {
    if {[file isfile [file join $root $path]]} {
        lappend paths $path
    }
}
set hashes [split [exec git -C $root hash-object --stdin-paths << [join [lmap path $paths {file join $root $path}] "\n"]] "\n"]
set manifest {}
foreach path $paths blob $hashes {
    dict set manifest $path $blob
}
set tree_key [hash $manifest]

# Share the cores: one job for each four cores, each with its share. No more
# jobs run at once than there are catchers, or rows of one catcher, so the
# cores go to the jobs that can run.
set per_catcher {}
foreach id $live {
    dict incr per_catcher [dict get $rows $id catcher]
}
set width [dict size $per_catcher]
foreach count [dict values $per_catcher] {
    set width [expr {max($width, $count)}]
}
set slots [expr {min($width, max(1, $jobs / 4))}]
set threads [expr {max(1, $jobs / $slots)}]
say "[llength $paths] tracked files, [llength $live] rows to judge, $jobs cores in $slots jobs of $threads"

# Plant a fault: the text of the file with the row's change, or an error.
proc plant {row} {
    set path [file join $::root [dict get $row file]]
    if {![file isfile $path]} {
        error "file [dict get $row file] is not in the checkout"
    }
    set lines [split [read_file $path] "\n"]
    set anchor [dict get $row anchor]
    set found [lsearch -all -exact [lmap line $lines {string trim $line}] $anchor]
    if {[llength $found] != 1} {
        error "anchor found [llength $found] times in [dict get $row file], not once: $anchor"
    }
    set index [lindex $found 0]
    set line [lindex $lines $index]
    set original [dict get $row original]
    set places [regexp -all -indices -inline ***=$original $line]
    if {[llength $places] != 1} {
        error "original text found [llength $places] times in its line, not once: $original"
    }
    if {[dict get $row operator] eq "delete"} {
        if {$original ne $anchor || [dict get $row mutated] ne ""} {
            error "a delete row must have the anchor as original and no mutated text"
        }
        set changed ""
    } else {
        lassign [lindex $places 0] start end
        set changed [string replace $line $start $end [dict get $row mutated]]
    }
    if {$changed eq $line} {
        error "the change leaves the line as it was"
    }
    return [join [lreplace $lines $index $index $changed] "\n"]
}

# Bring a copy of the tracked files up to date. Only files whose content
# differs are written, and they get the current time, so an incremental build
# of the copy sees exactly the files that changed.
proc sync_tree {tree {file ""} {text ""}} {
    set record [file join [file dirname $tree] tree.manifest]
    set previous {}
    if {[file exists $record] && [file isdirectory $tree]} {
        set previous [read_file $record]
    }
    set wanted $::manifest
    if {$file ne ""} {
        dict set wanted $file planted-[hash $text]
    }
    set now [clock seconds]
    dict for {path blob} $wanted {
        set target [file join $tree $path]
        if {[dict exists $previous $path] && [dict get $previous $path] eq $blob && [file exists $target]} {
            continue
        }
        file mkdir [file dirname $target]
        if {$path eq $file} {
            write_file $target $text
            file attributes $target -permissions [file attributes [file join $::root $path] -permissions]
        } else {
            file delete $target
            file copy [file join $::root $path] $target
        }

        # A link is copied as a link, whose target may not be copied yet
        if {[file type $target] ne "link"} {
            file mtime $target $now
        }
    }
    dict for {path blob} $previous {
        if {![dict exists $wanted $path]} {
            file delete [file join $tree $path]
        }
    }
    write_file $record $wanted
}

# Kept results: a dict stored with the hash of its inputs

proc kept {folder key} {
    set file [file join $folder result]
    if {![file exists $file]} {
        return {}
    }
    set stored [read_file $file]
    if {[dict get $stored key] ne $key} {
        return {}
    }
    return [dict get $stored result]
}

proc keep {folder key result} {
    write_file [file join $folder result] [dict create key $key result $result]
}

# Catcher inputs outside the tracked files

proc file_hashes {args} {
    if {[llength $args] == 0} {
        return ""
    }
    return [exec sha256sum {*}$args]
}

proc gcd_block {} {
    set blocks [glob -nocomplain -directory $::gcd_start *.block]
    if {[llength $blocks] != 1} {
        error "no gcd start block in $::gcd_start (make tool-gcd-block builds it)"
    }
    return [file tail [lindex $blocks 0]]
}

proc catcher_key {catcher} {
    switch -- $catcher {
        unit {
            return [hash [list unit $::tree_key]]
        }
        tool {
            gcd_block
            return [hash [list tool $::tree_key [file_hashes {*}[lsort [glob -directory $::gcd_start -type f *]]]]]
        }
        sdc {
            if {![file isfile $::signoff_database]} {
                error "no start database at $::signoff_database (make memctl-small-start builds it)"
            }
            return [hash [list sdc $::tree_key [file_hashes $::signoff_database] $::signoff_config $::defines]]
        }
    }
}

# Jobs
#
# A job is a bash script run in the background, with a procedure that reads
# its results once it ends. Jobs run in the order given, as slots free up,
# each after the jobs it depends on.

set job_order {}
set job_state {}

proc add_job {name depends prepare finish} {
    lappend ::job_order $name
    dict set ::job_state $name [dict create depends $depends prepare $prepare finish $finish state waiting]
}

proc job_ended {name channel log} {
    set data [read $channel]
    append ::job_output($name) $data

    # echo the job's own progress lines
    append ::job_partial($name) $data
    set lines [split $::job_partial($name) "\n"]
    set ::job_partial($name) [lindex $lines end]
    foreach line [lrange $lines 0 end-1] {
        say "$name: $line"
    }
    if {![eof $channel]} {
        return
    }
    fconfigure $channel -blocking 1
    set code 0
    if {[catch {close $channel} message options]} {
        set code [lindex [dict get $options -errorcode] 2]
        if {![string is integer -strict $code]} {
            set code -1
        }
    }
    write_file $log $::job_output($name)
    set seconds [expr {[clock seconds] - [dict get $::job_state $name begun]}]
    say "$name finished in $seconds s"
    dict set ::job_state $name state done
    if {[catch {{*}[dict get $::job_state $name finish] $code} message]} {
        say "$name: $message"
    }
    incr ::running -1
    set ::job_event 1
}

proc start_job {name} {
    set job [dict get $::job_state $name]
    dict set ::job_state $name state running
    dict set ::job_state $name begun [clock seconds]
    if {[catch {{*}[dict get $job prepare]} script]} {
        say "$name: $script"
        dict set ::job_state $name state done
        {*}[dict get $job finish] error:$script
        return
    }
    if {$script eq ""} {
        dict set ::job_state $name state done
        return
    }
    lassign $script folder body
    say "$name started"
    set ::job_output($name) ""
    set ::job_partial($name) ""
    set channel [open [list | bash -c "set -u\n$body" 2>@1] r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list job_ended $name $channel [file join $folder job.log]]
    incr ::running
}

proc run_jobs {} {
    set ::running 0
    while 1 {
        set started 0
        foreach name $::job_order {
            if {$::running >= $::slots} {
                break
            }
            if {[dict get $::job_state $name state] ne "waiting"} {
                continue
            }
            set ready 1
            foreach other [dict get $::job_state $name depends] {
                if {[dict get $::job_state $other state] ne "done"} {
                    set ready 0
                }
            }
            if {$ready} {
                start_job $name
                set started 1
            }
        }
        if {$::running > 0} {
            vwait ::job_event
        } elseif {!$started} {
            break
        }
    }
}

# Results of each catcher, as dicts from check to pass or fail

proc unit_results {engine expected {log_name LastTest.log}} {
    set log [file join $engine Testing Temporary $log_name]
    if {![file exists $log]} {
        error "ctest wrote no $log_name"
    }
    set results {}
    set current ""
    foreach line [split [read_file $log] "\n"] {
        if {[regexp {^[0-9]+/[0-9]+ Test: (\S+)$} $line -> name]} {
            set current $name
            dict set results $current fail
        } elseif {$current ne "" && [regexp {^Test Passed\.} $line]} {
            dict set results $current pass
        }
    }
    foreach name $expected {
        if {![dict exists $results $name]} {
            error "ctest did not run $name"
        }
    }
    return $results
}

proc tool_results {folder} {
    set results {}
    foreach script {apply_route driver} {
        set log [file join $folder tool $script.log]
        if {![file exists $log]} {
            dict set results $script fail
            continue
        }
        set text [read_file $log]
        foreach {whole verdict name} [regexp -all -inline -line {^(PASS|FAIL) (\S+)} $text] {
            dict set results $script:$name [string tolower $verdict]
        }
        dict set results $script [expr {[regexp -line {^[0-9]+ passed, [0-9]+ failed$} $text] ? "pass" : "fail"}]
    }
    return $results
}

proc sdc_results {folder} {
    set report [file join $folder signoff report.json]
    if {![file exists $report]} {
        error "signoff wrote no report.json (see [file join $folder signoff.log])"
    }
    set checks [dict get [json::json2dict [read_file $report]] checks]
    set results {}
    foreach check {sdc constrained exceptions} {
        if {![dict exists $checks $check]} {
            error "signoff's report has no $check check"
        }
        set status [dict get $checks $check status]
        if {$status ni {pass fail}} {
            set reason [lmap item [dict get $checks $check items] {dict get $item text}]
            error "signoff's $check check ended as $status: [lindex $reason 0]"
        }
        dict set results $check $status
        foreach item [dict get $checks $check items] {
            dict set results $check:[dict get $item name] [dict get $item status]
        }
    }
    return $results
}

# Catcher scripts

# Build the copy and run the given unit tests. A faulted copy runs its
# expected check alone first and the rest only when that one still passes,
# because one failure decides the row and the whole suite takes minutes.
proc unit_script {folder tests {first ""}} {
    set filter ""
    if {[llength $tests]} {
        set filter "-R [quote ^([join $tests |])\$]"
    }
    set first_run ""
    if {$first ne ""} {
        set first_run "
echo \"running $first first\"
ctest -L unit -R [quote ^$first\$] >../ctest.first.log 2>&1
mv Testing/Temporary/LastTest.log Testing/Temporary/LastTest.first.log
if ! grep -q '100% tests passed' ../ctest.first.log; then
    echo \"$first fails\"
    exit 0
fi"
    }
    return [list $folder "
cd [quote $folder]
echo \"building the engine\"
if ! { cmake -S tree -B engine -DCMAKE_BUILD_TYPE=RelWithDebInfo && cmake --build engine -j $::threads; } >build.log 2>&1; then
    echo \"build failed, see $folder/build.log\"
    exit 3
fi
cd engine
rm -f Testing/Temporary/LastTest.log Testing/Temporary/LastTest.first.log ../ctest.first.log
$first_run
echo \"running the unit tests\"
ctest -L unit $filter -j $::threads >../ctest.log 2>&1
grep 'tests passed' ../ctest.log
exit 0
"]
}

proc tool_script {folder} {
    set block [gcd_block]
    return [list $folder "
cd [quote $folder]
rm -rf gcd tool
mkdir tool
cp -a [quote $::gcd_start] gcd
export TOOL_TEST_BLOCK=[quote $folder/gcd/$block] TOOL_TEST_OUT=[quote $folder/tool]
echo \"apply, undo, held route and extraction\"
timeout 600 openroad -no_init -no_splash -threads $::threads -exit tree/tests/tool/apply_route.tcl >tool/apply_route.log 2>&1
grep -E '^\[0-9\]+ passed' tool/apply_route.log
echo \"driver\"
timeout 600 tree/tests/tool/driver.sh >tool/driver.log 2>&1
grep -E '^\[0-9\]+ passed' tool/driver.log
exit 0
"]
}

proc sdc_script {folder} {
    set options {}
    foreach define $::defines {
        append options " -D [quote $define]"
    }
    set periods ""
    if {$::small_period ne ""} {
        append options " -D [quote sdc=$folder/sdc]"
        set periods "
mkdir -p [quote $folder/sdc]
for mode in func coremux; do
    sed -e 's/^set core_period .*/set core_period $::small_period/' \\
        -e 's/^set phy_period .*/set phy_period $::small_period/' \\
        -e 's/^set reg_period .*/set reg_period [expr {2 * $::small_period}]/' \\
        tests/cases/memctl/sdc/\$mode.sdc > [quote $folder/sdc]/\$mode.sdc || exit 1
done"
    }
    return [list $folder "
cd [quote $folder/tree]
rm -rf [quote $folder/signoff]$periods
echo \"signoff early on [file tail $::signoff_database]\"
timeout 900 signoff run [quote $::signoff_config] -j $::threads$options --out [quote $folder/signoff] \
    --early [quote $::signoff_database] >[quote $folder/signoff.log] 2>&1
echo \"signoff exit code \$?\"
tail -1 [quote $folder/signoff.log]
exit 0
"]
}

# Unfaulted runs

set base_folder [file join $out base]
set base {}
set verdicts {}

proc base_prepare {catcher} {
    set folder [file join $::base_folder $catcher]
    set key [catcher_key $catcher]
    dict set ::base $catcher key $key
    set result [kept $folder $key]
    if {$result ne ""} {
        dict set ::base $catcher result $result
        say "unfaulted $catcher: kept from an earlier run with the same inputs"
        return ""
    }
    file mkdir $folder
    sync_tree [file join $folder tree]
    if {$catcher eq "unit"} {
        return [unit_script $folder {}]
    }
    return [${catcher}_script $folder]
}

proc base_finish {catcher code} {
    set folder [file join $::base_folder $catcher]
    if {[string match error:* $code]} {
        dict set ::base $catcher result [list error [string range $code 6 end]]
        return
    }
    if {$code == 3} {
        set result [list error "the unfaulted copy does not build"]
    } elseif {[catch {
        switch -- $catcher {
            unit {
                set results [unit_results [file join $folder engine] {}]
                regexp {out of ([0-9]+)} [read_file [file join $folder ctest.log]] -> total
                if {![info exists total] || $total != [dict size $results]} {
                    error "ctest.log and LastTest.log disagree on the number of tests"
                }
            }
            tool {
                set results [tool_results $folder]
                foreach script {apply_route driver} {
                    if {[dict get $results $script] ne "pass"} {
                        error "tests/tool/$script ended without a result on the unfaulted copy"
                    }
                }
            }
            sdc {
                set results [sdc_results $folder]
            }
        }
        set passing [dict keys [dict filter $results value pass]]
        if {[llength $passing] == 0} {
            error "no check passes on the unfaulted copy"
        }
        set result [list results $results]
    } message]} {
        set result [list error $message]
    }
    dict set ::base $catcher result $result
    if {![dict exists $result error]} {
        keep $folder [dict get $::base $catcher key] $result
        set results [dict get $result results]
        say "unfaulted $catcher: [llength [dict keys [dict filter $results value pass]]] of [dict size $results] checks pass"
    } else {
        say "unfaulted $catcher could not run: [dict get $result error]"
    }
}

# Faulted runs

proc row_prepare {id} {
    set row [dict get $::rows $id]
    set catcher [dict get $row catcher]
    set folder [file join $::out $id]
    set base_result [dict get $::base $catcher result]
    if {[dict exists $base_result error]} {
        error "the unfaulted $catcher run failed: [dict get $base_result error]"
    }
    set text [plant $row]
    set key [hash [list [dict get $::base $catcher key] [dict remove $row line status check]]]
    dict set ::verdicts $id key $key
    set verdict [kept $folder $key]
    if {$verdict ne ""} {
        dict set ::verdicts $id result $verdict
        say "$id: kept from an earlier run with the same inputs"
        return ""
    }
    file mkdir $folder
    sync_tree [file join $folder tree] [dict get $row file] $text
    set passing [dict keys [dict filter [dict get $base_result results] value pass]]
    if {$catcher eq "unit"} {
        set first [expr {[dict get $row check] in $passing ? [dict get $row check] : ""}]
        return [unit_script $folder $passing $first]
    }
    return [${catcher}_script $folder]
}

proc row_finish {id code} {
    set row [dict get $::rows $id]
    set catcher [dict get $row catcher]
    set folder [file join $::out $id]
    if {[string match error:* $code]} {
        dict set ::verdicts $id result [list outcome error detail [string range $code 6 end]]
        return
    }
    if {$code == 3} {
        set verdict [list outcome error detail "does not build, see $folder/build.log (mark the row removed and draw another)"]
    } elseif {[catch {
        set passing [dict keys [dict filter [dict get $::base $catcher result results] value pass]]
        switch -- $catcher {
            unit {
                set engine [file join $folder engine]
                set first_log [file join $engine Testing Temporary LastTest.first.log]
                if {[file exists $first_log] && ![file exists [file join $engine Testing Temporary LastTest.log]]} {
                    set results [unit_results $engine [dict get $row check] LastTest.first.log]
                    set passing [list [dict get $row check]]
                } else {
                    set results [unit_results $engine $passing]
                }
            }
            tool { set results [tool_results $folder] }
            sdc { set results [sdc_results $folder] }
        }
        set flipped {}
        foreach check $passing {
            if {![dict exists $results $check] || [dict get $results $check] ne "pass"} {
                lappend flipped $check
            }
        }
        if {[llength $flipped]} {
            set verdict [list outcome caught detail "fails: [join $flipped {, }]" flipped $flipped]
        } else {
            set verdict [list outcome missed detail "every check that passes unfaulted passes"]
        }
    } message]} {
        set verdict [list outcome error detail $message]
    }
    dict set ::verdicts $id result $verdict
    if {[dict get $verdict outcome] ne "error"} {
        keep $folder [dict get $::verdicts $id key] $verdict
    }
}

# Run

# check every anchor before anything runs
set planted {}
foreach id $live {
    set row [dict get $rows $id]
    say "$id: [dict get $row catcher], [dict get $row file], [dict get $row operator] [list [dict get $row original]] to [list [dict get $row mutated]]"
    if {[catch {plant $row} message]} {
        say "$id: $message"
        dict set verdicts $id result [list outcome error detail $message]
        continue
    }
    lappend planted $id
}

set catchers [lsort -unique [lmap id $planted {dict get $rows $id catcher}]]
foreach catcher {unit tool sdc} {
    if {$catcher in $catchers} {
        add_job "unfaulted $catcher" {} [list base_prepare $catcher] [list base_finish $catcher]
    }
}
foreach id $planted {
    add_job $id [list "unfaulted [dict get $rows $id catcher]"] [list row_prepare $id] [list row_finish $id]
}
run_jobs

# Report

set passed 0
set failed 0
foreach id $live {
    set row [dict get $rows $id]
    if {![dict exists $verdicts $id result]} {
        set verdict [list outcome error detail "was not run"]
    } else {
        set verdict [dict get $verdicts $id result]
    }
    set outcome [dict get $verdict outcome]
    set expected ""
    set check [dict get $row check]
    if {$check ne "*" && $outcome eq "caught"} {
        set hit 0
        foreach flipped [dict get $verdict flipped] {
            if {$flipped eq $check || [string match $check:* $flipped] || [string match *:$check $flipped]} {
                set hit 1
            }
        }
        set expected [expr {$hit ? " (as expected)" : " (expected $check)"}]
    }
    switch -- $outcome {
        caught { incr passed; set word caught }
        missed { incr failed; set word MISSED }
        default { incr failed; set word "NOT JUDGED" }
    }
    say "$id $word: [dict get $verdict detail]$expected"
}
say "finished in [expr {[clock seconds] - $started}] s"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
