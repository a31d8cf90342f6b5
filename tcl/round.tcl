# ECO round

namespace eval eco {
    variable max_check_passes 8
}

# A step failure after the input was accepted: exit 1, with the step named
proc eco::step_error {step message} {
    return -code error -errorcode [list ECO STEP $step] "elster-eco: $step: $message"
}

proc eco::run_engine {step engine log arguments} {
    if {![file executable $engine]} {
        eco::step_error $step "the engine $engine is missing or not executable (make engine)"
    }
    set code [catch {exec $engine {*}$arguments >& $log} message options]
    if {$code} {
        set tail [lrange [split [string trim [eco::read_text $log]] "\n"] end-3 end]
        eco::step_error $step "elster-eco-engine [lindex $arguments 0] failed: [join $tail { / }] (see $log)"
    }
}

# Rows of a tab-separated file with one header line: a list of dicts
proc eco::read_table {file} {
    set rows {}
    set lines [split [string trimright [eco::read_text $file] "\n"] "\n"]
    set first 0
    if {[string match "#*" [lindex $lines 0]]} {
        set first 1
    }
    set header [split [lindex $lines $first] "\t"]
    foreach line [lrange $lines $first+1 end] {
        if {$line eq ""} {
            continue
        }
        set fields [split $line "\t"]
        if {[llength $fields] != [llength $header]} {
            error "$file: a row with [llength $fields] fields under [llength $header] columns: $line"
        }
        set row {}
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    return $rows
}

# Standard-cell area in um2, without fill, taps and macros
proc eco::cell_area {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {$area / $units / $units}]
}

proc eco::write_pairs {file pairs} {
    set channel [open $file w]
    dict for {key value} $pairs {
        puts $channel "$key\t$value"
    }
    close $channel
}

proc eco::read_pairs {file} {
    set pairs {}
    foreach line [split [string trim [eco::read_text $file]] "\n"] {
        set fields [split $line "\t"]
        dict set pairs [lindex $fields 0] [join [lrange $fields 1 end] "\t"]
    }
    return $pairs
}

# Database, DEF, netlist and tables of a round's result
proc eco::write_round_block {dir design} {
    write_db [file join $dir $design.odb]
    write_def [file join $dir $design.def]
    write_verilog -remove_cells [eco::physical_masters] [file join $dir $design.v]
    eco::write_tables $dir
}

# Block file of a routed round, for the next round and the final folder
proc eco::write_block_file {block file design_files} {
    set lines [list "elster-eco-block 1" "design [dict get $block design]"]
    lappend lines "lef [dict get $block lef]"
    lappend lines "def [list [dict get $design_files def]]"
    lappend lines "verilog [list [dict get $design_files verilog]]"
    foreach corner [dict get $block corners] {
        dict for {set paths} [dict get $block liberty $corner] {
            lappend lines [concat [list liberty $corner $set] $paths]
        }
    }
    foreach corner [dict get $block corners] {
        lappend lines [list spef $corner [dict get $design_files spef $corner]]
    }
    foreach corner [dict get $block corners] {
        lappend lines [list extract $corner [dict get $block extract $corner rules] \
            [dict get $block extract $corner model]]
    }
    lappend lines [list rc [dict get $block rc]]
    foreach mode [dict get $block modes] {
        lappend lines [list sdc $mode [dict get $block sdc $mode]]
    }
    dict for {name value} [dict get $block options] {
        lappend lines [list option $name $value]
    }
    eco::write_text $file "[join $lines \n]\n"
}

# Read newly extracted parasitics in place of the loaded ones. The re-time
# reads its SPEF again after an estimate, so it is told the new files too.
proc eco::reload_parasitics {spefs} {
    variable current_spef
    dict for {corner file} $spefs {
        eco::read_spef_file $corner $file
    }
    set current_spef $spefs
}

# The check loop: apply, re-time, let the engine withdraw, until a pass
# withdraws nothing. Returns the accepted list and the withdrawals.
proc eco::check_loop {block dir engine snapshot plan} {
    variable max_check_passes
    set list [file join $plan changes.tcl]
    set previous $plan
    set withdrawn {}
    set touched {}
    for {set pass 1} {1} {incr pass} {
        if {$pass > $max_check_passes} {
            eco::step_error check "still withdrawing after $max_check_passes passes"
        }
        set pass_dir [file join $dir pass$pass]
        file mkdir $pass_dir

        # apply on the round's input
        eco::step "check pass $pass: apply" {
            eco::undo_changes
            set applied [eco::apply_changes $list]
        }
        dict for {number reason} [dict get $applied withdrawn] {
            dict set withdrawn $number [list apply {*}$reason]
        }
        eco::write_withdrawals [file join $pass_dir apply_withdrawn.tsv] \
            [dict map {number reason} [dict get $applied withdrawn] {list apply {*}$reason}]
        set touched [lsort -unique [concat $touched [dict get $applied nets]]]

        # re-time with the estimate on every net touched so far
        eco::step "check pass $pass: re-time" {
            eco::retime $block $pass_dir -edited [eco::existing_nets $touched]
        }

        eco::step "check pass $pass: engine" {
            eco::run_engine check $engine [file join $pass_dir engine.log] [list check \
                --snapshot $snapshot --plan $previous \
                --timing [file join $pass_dir timing.tsv] \
                --electrical [file join $pass_dir electrical.tsv] \
                --out $pass_dir --pass $pass]
        }
        set rows [eco::read_table [file join $pass_dir withdrawn.tsv]]
        foreach row $rows {
            dict set withdrawn [dict get $row change] [list check [dict get $row cause] \
                "[dict get $row object] [dict get $row scene] [dict get $row check] bound [dict get $row bound] value [dict get $row value]"]
        }
        puts "elster-eco: check pass $pass: [llength [dict get $applied applied]] applied, [dict size [dict get $applied withdrawn]] refused by apply, [llength $rows] withdrawn by the engine"
        if {[llength $rows] == 0} {
            break
        }
        set list [file join $pass_dir changes.tcl]
        set previous $pass_dir
    }

    # The accepted list drops what apply refused. The engine check does
    # not see those refusals, so they are taken out here.
    set accepted [file join $dir changes.tcl]
    eco::filter_changes $list $accepted [dict keys [dict get $applied withdrawn]]
    return [dict create changes $accepted withdrawn $withdrawn passes $pass \
        applied [dict get $applied applied]]
}

proc eco::write_withdrawals {file withdrawn} {
    set channel [open $file w]
    puts $channel "change\tstep\treason\tdetail"
    dict for {number reason} $withdrawn {
        puts $channel "$number\t[join $reason \t]"
    }
    close $channel
}

proc eco::change_count {file} {
    set count 0
    foreach line [split [eco::read_text $file] "\n"] {
        if {[regexp {^#\s*change\s+\d+} [string trim $line]]} {
            incr count
        }
    }
    return $count
}

# One round in this OpenROAD session. The settings file is a dict of
# block, out, round, engine, start and clear.
proc eco::round_main {settings_file} {
    set settings [eco::read_text $settings_file]
    set out [dict get $settings out]
    set round [dict get $settings round]
    set engine [dict get $settings engine]
    set round_dir [file join $out round$round]
    set times {}

    # read and load the round's input
    set started [clock milliseconds]
    set block [eco::step "read block file" {eco::read_block [dict get $settings block]}]
    set block [eco::load_block $block]
    dict set times load [eco::seconds_since $started]

    # The input is accepted: clear what an earlier run left.
    if {[dict get $settings clear]} {
        foreach name [concat [glob -nocomplain -directory $out round*] \
                [glob -nocomplain -directory $out final start error.txt]] {
            file delete -force $name
        }
    }
    file delete -force $round_dir
    file mkdir $round_dir
    set design [dict get $block design]
    set summary [dict create round $round design $design input [dict get $settings block]]

    # the start: figures, database and tables
    if {$round == 1} {
        set started [clock milliseconds]
        set start_dir [file join $out start]
        file mkdir $start_dir
        eco::step "re-time start" {
            eco::retime $block $start_dir
        }
        eco::step "write start" {
            write_db [file join $start_dir $design.odb]
            eco::write_tables $start_dir
        }
        eco::write_pairs [file join $start_dir summary.tsv] \
            [dict create design $design cell_area_um2 [eco::cell_area] accepted 0]
        dict set times start [eco::seconds_since $started]
    }
    dict set summary area_before_um2 [eco::cell_area]

    # snapshot and plan
    set snapshot [file join $round_dir snapshot]
    set plan [file join $round_dir plan]
    set started [clock milliseconds]
    eco::step "export snapshot" {
        eco::export_snapshot $block $snapshot
    }
    dict set times export [eco::seconds_since $started]

    set started [clock milliseconds]
    file mkdir $plan
    set arguments [list plan --snapshot $snapshot --out $plan --round $round]
    if {$round > 1} {
        lappend arguments --start [dict get $settings start]
    }
    eco::step "engine plan" {
        eco::run_engine plan $engine [file join $plan engine.log] $arguments
    }
    dict set times plan [eco::seconds_since $started]
    set planned [eco::change_count [file join $plan changes.tcl]]
    dict set summary planned $planned

    # check loop
    set started [clock milliseconds]
    set checked [eco::check_loop $block [file join $round_dir check] $engine $snapshot $plan]
    dict set times check [eco::seconds_since $started]
    dict set summary check_passes [dict get $checked passes]
    set by_step {apply 0 check 0}
    dict for {number reason} [dict get $checked withdrawn] {
        dict incr by_step [lindex $reason 0]
    }
    dict set summary withdrawn_apply [dict get $by_step apply]
    dict set summary withdrawn_check [dict get $by_step check]

    # route the accepted changes
    set route_dir [file join $round_dir route]
    set started [clock milliseconds]
    set routed [eco::step "ECO route" {
        eco::route_edited $block $route_dir [dict get $checked changes]
    }]
    dict set times route [eco::seconds_since $started]
    dict for {name value} [dict get $routed times] {
        dict set times route.$name $value
    }
    eco::write_withdrawals [file join $route_dir route_withdrawn.tsv] \
        [dict map {number reason} [dict get $routed withdrawn] {list route $reason -}]
    dict set summary withdrawn_route [dict size [dict get $routed withdrawn]]
    dict set summary accepted [eco::change_count [file join $route_dir changes.tcl]]
    dict set summary routed_nets [llength [dict get $routed routed]]
    dict set summary released_nets [llength [dict get $routed released]]
    dict set summary covered_nets [llength [dict get $routed covered]]
    dict set summary route_attempts [dict get $routed attempts]
    dict set summary cell_area_um2 [eco::cell_area]

    # write the routed block
    set started [clock milliseconds]
    set files [dict create def $design.def verilog $design.v]
    eco::step "write block" {
        eco::write_round_block $route_dir $design
    }
    dict set times write [eco::seconds_since $started]

    # extract and re-time
    set started [clock milliseconds]
    set spefs [eco::step "extract" {
        eco::extract $block $route_dir
    }]
    dict set times extract [eco::seconds_since $started]
    dict for {corner file} $spefs {
        dict set files spef $corner [file tail $file]
    }
    set started [clock milliseconds]
    eco::step "re-time routed" {
        eco::reload_parasitics $spefs
        eco::retime $block $route_dir
    }
    dict set times retime [eco::seconds_since $started]
    eco::write_block_file $block [file join $route_dir $design.block] $files

    eco::write_pairs [file join $round_dir times.tsv] $times
    eco::write_pairs [file join $round_dir summary.tsv] $summary
    puts "elster-eco: round $round: $planned planned, [dict get $summary accepted] accepted"
}

# Changes of a routed round to leave out when its swaps are timed alone:
# every other kind, the hold swaps that such a change relied on, and every
# dependant of those. Returns the number kept and the numbers left out.
proc eco::swaps_alone_drop {file} {
    set records {}
    foreach line [split [eco::read_text $file] "\n"] {
        if {![regexp {^#\s*change\s+(\d+)\s*(.*)$} [string trim $line] -> number rest]} {
            continue
        }
        set kind ""
        set purpose ""
        set depends ""
        regexp {\mkind=(\S+)} $rest -> kind
        regexp {\mpurpose=(\S+)} $rest -> purpose
        regexp {\mdepends=([0-9,]*)} $rest -> depends
        lappend records [dict create number $number kind $kind purpose $purpose \
            depends [lmap item [split $depends ,] {expr {$item eq "" ? [continue] : $item}}]]
    }
    set drop {}
    foreach record $records {
        if {[dict get $record kind] ne "vt_swap"} {
            lappend drop [dict get $record number]
        }
    }
    foreach record $records {
        if {[dict get $record number] ni $drop} {
            continue
        }
        foreach item [dict get $record depends] {
            foreach other $records {
                if {[dict get $other number] == $item && [dict get $other purpose] eq "hold"} {
                    lappend drop $item
                }
            }
        }
    }
    set drop [eco::with_dependants $records [lsort -unique -integer $drop]]
    return [list [expr {[llength $records] - [llength $drop]}] $drop]
}

# A round's Vt swaps alone, on the round's input. Swaps keep every pin shape,
# so the input's wires and parasitics stand and nothing is routed. The
# settings file is a dict of block, round_dir (the routed round), drop (the
# changes to leave out), note (why), dir, round and engine.
proc eco::unrouted_main {settings_file} {
    set settings [eco::read_text $settings_file]
    set dir [dict get $settings dir]
    set round_dir [dict get $settings round_dir]
    set drop [dict get $settings drop]
    set times {}

    # read and load the round's input
    set started [clock milliseconds]
    set block [eco::step "read block file" {eco::read_block [dict get $settings block]}]
    set block [eco::load_block $block]
    dict set times load [eco::seconds_since $started]
    file delete -force $dir
    set plan [file join $dir plan]
    set route_dir [file join $dir route]
    file mkdir $plan $route_dir
    set design [dict get $block design]

    # the plan: the routed round's list without the dropped changes, their
    # bounds, and a report row for what each dropped change was made for
    set records [eco::read_changes [file join $round_dir route changes.tcl]]
    eco::filter_changes [file join $round_dir route changes.tcl] [file join $plan changes.tcl] $drop
    set kept [lmap record $records {
        expr {[dict get $record number] in $drop ? [continue] : [dict get $record number]}
    }]
    set lines {}
    foreach row [eco::read_table [file join $round_dir plan regions.tsv]] {
        if {[dict get $row change] in $kept} {
            lappend lines [join [dict values $row] \t]
        }
    }
    set header [lindex [split [eco::read_text [file join $round_dir plan regions.tsv]] \n] 0]
    eco::write_text [file join $plan regions.tsv] "[join [concat [list $header] $lines] \n]\n"
    set scenes {}
    foreach mode [dict get $block modes] {
        foreach corner [dict get $block corners] {
            lappend scenes $mode.$corner
        }
    }
    set rows {}
    foreach record $records {
        set attributes [dict get $record attributes]
        if {[dict get $record number] ni $drop || ![dict exists $attributes target]} {
            continue
        }
        foreach scene $scenes {
            lappend rows [join [list $scene [dict get $attributes purpose] [dict get $attributes target] - - \
                not_realised "change [dict get $record number] ([dict get $attributes kind]) was left out with\
                the routed round, [dict get $settings note]"] \t]
        }
    }
    set report [split [string trimright [eco::read_text [file join $round_dir plan report.tsv]] \n] \n]
    eco::write_text [file join $plan report.tsv] "[join [concat [lrange $report 0 0] $rows [lrange $report 1 end]] \n]\n"
    puts "elster-eco: unrouted: [llength $kept] of [llength $records] changes kept, [llength $drop] left out"

    # check the swaps against their bounds; a swap that would need a route is a fault of the list
    set started [clock milliseconds]
    set checked [eco::check_loop $block [file join $dir check] [dict get $settings engine] \
        [file join $round_dir snapshot] $plan]
    dict set times check [eco::seconds_since $started]
    set nets {}
    foreach record [eco::applied_records] {
        lappend nets {*}[dict get $record nets]
    }
    if {[llength $nets] > 0} {
        eco::step_error "unrouted" "the swaps of [dict get $settings round_dir] edited [llength $nets] nets"
    }
    file copy [dict get $checked changes] [file join $route_dir changes.tcl]

    # write the block with the input's parasitics
    set started [clock milliseconds]
    set files [dict create def $design.def verilog $design.v]
    eco::step "write block" {
        eco::write_round_block $route_dir $design
        foreach corner [dict get $block corners] {
            file copy -force [dict get $block spef $corner] [file join $route_dir $corner.spef]
            dict set files spef $corner $corner.spef
        }
    }
    dict set times write [eco::seconds_since $started]

    # re-time
    set started [clock milliseconds]
    eco::step "re-time unrouted" {
        eco::retime $block $route_dir
    }
    dict set times retime [eco::seconds_since $started]
    eco::write_block_file $block [file join $route_dir $design.block] $files
    set accepted [eco::change_count [file join $route_dir changes.tcl]]
    eco::write_pairs [file join $dir times.tsv] $times
    eco::write_pairs [file join $dir summary.tsv] [dict create round [dict get $settings round] \
        design $design input [dict get $settings block] unrouted 1 planned [llength $kept] \
        check_passes [dict get $checked passes] accepted $accepted routed_nets 0 cell_area_um2 [eco::cell_area]]
    puts "elster-eco: unrouted: $accepted swaps applied"
}

# Placement and connectivity of every cell but fill, sorted, for comparing
# a replay with a delivered block
proc eco::write_tables {dir} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set placement {}
    set connections {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set name [$inst getName]
        lassign [$inst getLocation] x y
        lappend placement [join [list $name [$master getName] [format %.3f [expr {double($x) / $units}]] \
            [format %.3f [expr {double($y) / $units}]] [$inst getOrient] [$inst getPlacementStatus]] "\t"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend connections "$name\t[[$iterm getMTerm] getName]\t[$net getName]"
            }
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
            lappend connections "-\t[$bterm getName]\t[$net getName]"
        }
    }
    eco::write_text [file join $dir placement.tsv] \
        "instance\tmaster\tx\ty\torient\tstatus\n[join [lsort $placement] \n]\n"
    eco::write_text [file join $dir connectivity.tsv] \
        "instance\tpin\tnet\n[join [lsort $connections] \n]\n"
}

# elster-eco export: load, check and write one snapshot
proc eco::export_main {block_file out} {
    set block [eco::step "read block file" {eco::read_block $block_file}]
    set block [eco::load_block $block]
    file mkdir $out
    file delete -force [file join $out snapshot] [file join $out error.txt]
    eco::step "export snapshot" {
        eco::export_snapshot $block [file join $out snapshot]
    }
}

# elster-eco replay: source a change list on the block's DEF, without routing
proc eco::replay_main {block_file changes out} {
    set block [eco::step "read block file" {eco::read_block $block_file}]
    set changes_checked [eco::read_changes $changes]
    set block [eco::load_block $block]
    set applied [eco::step "apply" {eco::apply_changes $changes}]
    set withdrawn [dict get $applied withdrawn]
    if {[dict size $withdrawn] > 0} {
        set number [lindex [dict keys $withdrawn] 0]
        return -code error -errorcode {ECO INPUT} \
            "elster-eco: $changes: change $number: [lindex [dict get $withdrawn $number] 1]"
    }
    file mkdir $out
    file delete -force [file join $out error.txt]
    set design [dict get $block design]
    eco::step "write block" {
        write_def [file join $out $design.def]
        write_verilog -remove_cells [eco::physical_masters] [file join $out $design.v]
        eco::write_tables $out
    }
    puts "elster-eco: replay: [llength [dict get $applied applied]] changes applied"
}
