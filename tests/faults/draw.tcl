#!/usr/bin/env tclsh
# Planted fault draw

package require Tcl 8.6

set usage "usage: draw.tcl \[--seed N\] \[--engine N\] \[--tcl N\] \[--sdc N\] \[--table FILE\] \[--commit REV\]"
set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
set table [file join $here faults.tsv]
set seed ""
set revision HEAD
set counts {engine 0 tcl 0 sdc 0}
foreach {option value} $argv {
    switch -- $option {
        --seed { set seed $value }
        --engine - --tcl - --sdc { dict set counts [string range $option 2 end] $value }
        --table { set table [file normalize $value] }
        --commit { set revision $value }
        default { puts stderr $usage; exit 2 }
    }
}
if {$seed eq ""} {
    set seed [expr {[clock microseconds] % 1000000}]
}
if {![string is integer -strict $seed]} {
    puts stderr $usage
    exit 2
}

# Pools and the fixed operator list
#
# Code (C++ and Tcl): relational flip, negated condition, + and - swapped, a
# numeric constant set to zero or changed by one, a statement or command
# deleted, true and false swapped. Constraints: a number scaled the way that
# loosens the constraint, a command line deleted.
set pools {
    engine {language cpp catcher unit check * pattern {^src/[^/]*\.cpp$}}
    tcl {language tcl catcher tool check * pattern {^tcl/[^/]*\.tcl$}}
    sdc {language sdc catcher sdc check sdc pattern {^tests/cases/memctl/sdc/[^/]*\.sdc$}}
}
set operators {
    cpp {relational negate plus_minus constant delete true_false}
    tcl {relational negate plus_minus constant delete true_false}
    sdc {scale delete}
}
set columns {id drawn file anchor operator original mutated catcher check status}

# Masking
#
# Each mask keeps the line's length and blanks out comments and string
# literals, so that operators are only found in code.

proc mask_cpp {lines} {
    set in_comment 0
    set result {}
    foreach line $lines {
        set out ""
        set length [string length $line]
        set i 0
        if {[regexp {^\s*#} $line]} {
            lappend result [string repeat " " $length]
            continue
        }
        while {$i < $length} {
            set c [string index $line $i]
            set pair [string range $line $i [expr {$i + 1}]]
            if {$in_comment} {
                if {$pair eq "*/"} {
                    append out "  "
                    incr i 2
                    set in_comment 0
                } else {
                    append out " "
                    incr i
                }
                continue
            }
            if {$pair eq "//"} {
                append out [string repeat " " [expr {$length - $i}]]
                break
            }
            if {$pair eq "/*"} {
                append out "  "
                incr i 2
                set in_comment 1
                continue
            }
            if {$c eq "\"" || $c eq "'"} {
                set end [expr {$i + 1}]
                while {$end < $length && [string index $line $end] ne $c} {
                    if {[string index $line $end] eq "\\"} {
                        incr end
                    }
                    incr end
                }
                set span [expr {min($end, $length - 1) - $i + 1}]
                append out $c [string repeat " " [expr {$span - 2}]] [expr {$span > 1 ? $c : ""}]
                incr i $span
                continue
            }
            append out $c
            incr i
        }
        lappend result $out
    }
    return $result
}

proc mask_tcl {lines} {
    set result {}
    set in_string 0
    foreach line $lines {
        set length [string length $line]
        if {!$in_string && [regexp {^\s*#} $line]} {
            lappend result [string repeat " " $length]
            continue
        }
        set out ""
        set i 0
        while {$i < $length} {
            set c [string index $line $i]
            if {$c eq "\\"} {
                append out [expr {$in_string ? "  " : [string range $line $i [expr {$i + 1}]]}]
                incr i 2
                continue
            }
            if {$in_string} {
                if {$c eq "\""} {
                    set in_string 0
                    append out "\""
                } else {
                    append out " "
                }
                incr i
                continue
            }
            if {$c eq "\""} {
                set in_string 1
                append out "\""
                incr i
                continue
            }
            if {$c eq ";" && [regexp {^;\s*#} [string range $line $i end]]} {
                append out [string repeat " " [expr {$length - $i}]]
                break
            }
            append out $c
            incr i
        }
        lappend result [string range $out 0 [expr {$length - 1}]]
    }
    return $result
}

# Tcl command lines
#
# A line counts as a command only where its enclosing braces hold a script
# (a proc or control body), never inside a switch's pattern list or a braced
# data word, and only when it is complete on its own line.

proc script_opener {text} {
    set text [string trimleft [string trimleft $text] "\} "]
    set words [regexp -all -inline {\S+} $text]
    set first [lindex $words 0]
    set second [lindex $words 1]
    if {$first in {proc if elseif else foreach for while catch try on trap finally eval uplevel time lmap}} {
        return script
    }
    if {$first eq "namespace" && $second eq "eval"} {
        return script
    }
    if {$first eq "dict" && $second in {for with map update}} {
        return script
    }
    if {$first eq "switch"} {
        return switch
    }
    return data
}

proc tcl_contexts {masked} {
    set stack {}
    set contexts {}
    foreach line $masked {
        lappend contexts [expr {[llength $stack] ? [lindex $stack end] : "script"}]
        set last [string length [string trimright $line]]
        set length [string length $line]
        for {set i 0} {$i < $length} {incr i} {
            set c [string index $line $i]
            if {$c eq "\\"} {
                incr i
                continue
            }
            if {$c eq "\{"} {
                set outer [expr {[llength $stack] ? [lindex $stack end] : "script"}]
                if {$i == $last - 1} {
                    set kind [script_opener [string range $line 0 [expr {$i - 1}]]]
                    if {$outer eq "switch"} {
                        set kind script
                    }
                } else {
                    set kind data
                }
                lappend stack $kind
            } elseif {$c eq "\}"} {
                set stack [lrange $stack 0 end-1]
            }
        }
    }
    return $contexts
}

# Sites
#
# A site is {operator start end replacement}: the characters start to end of
# the line are replaced. Every operator below looks at the masked line.

proc regexp_sites {operator pattern masked replace_proc} {
    set sites {}
    foreach {whole group} [regexp -all -indices -inline $pattern $masked] {
        lassign $group start end
        foreach replacement [$replace_proc [string range $masked $start $end]] {
            lappend sites [list $operator $start $end $replacement]
        }
    }
    return $sites
}

proc flip_relation {text} {
    return [list [dict get {< <= <= < > >= >= > == != != == eq ne ne eq} $text]]
}

proc swap_sign {text} {
    return [list [expr {$text eq "+" ? "-" : "+"}]]
}

proc swap_truth {text} {
    return [list [expr {$text eq "true" ? "false" : "true"}]]
}

# Give the constant's mutants: zero, one more and one less.
proc change_constant {text} {
    regexp {^([0-9.]+(?:[eE][-+]?[0-9]+)?)([fFuUlL]*)$} $text -> number suffix
    if {![string is double -strict $number] || [regexp {^0[0-9]} $number]} {
        return {}
    }
    set float [regexp {[.eE]} $number]
    set results {}
    foreach value [list 0 [expr {$number + 1}] [expr {$number - 1}]] {
        if {$float} {
            set value [expr {double($value)}]
        }
        if {$value != $number && "$value$suffix" ni $results} {
            lappend results $value$suffix
        }
    }
    return $results
}

# Find the parenthesis or brace that closes the one at start.
proc closing {masked start open close} {
    set depth 0
    set length [string length $masked]
    for {set i $start} {$i < $length} {incr i} {
        set c [string index $masked $i]
        if {$c eq $open} {
            incr depth
        } elseif {$c eq $close} {
            incr depth -1
            if {$depth == 0} {
                return $i
            }
        }
    }
    return -1
}

proc negate_sites {line masked language} {
    if {$language eq "cpp"} {
        set pattern {\m(?:if|while) (\()}
        lassign {( )} open close
    } else {
        set pattern {\m(?:if|elseif|while) (\{)}
        lassign "\{ \}" open close
    }
    set sites {}
    foreach {whole brace} [regexp -all -indices -inline $pattern $masked] {
        set start [lindex $brace 0]
        set end [closing $masked $start $open $close]
        if {$end < 0 || $end == $start + 1} {
            continue
        }
        set condition [string range $line [expr {$start + 1}] [expr {$end - 1}]]
        lappend sites [list negate $start $end "$open!($condition)$close"]
    }
    return $sites
}

proc code_sites {line masked language} {
    set sites {}
    set relational [expr {$language eq "tcl" ? { (<=|>=|==|!=|<|>|eq|ne) } : { (<=|>=|==|!=|<|>) }}]
    lappend sites {*}[regexp_sites relational $relational $masked flip_relation]
    lappend sites {*}[negate_sites $line $masked $language]
    # skip string concatenation, which would not build with -
    foreach site [regexp_sites plus_minus { ([-+]) } $masked swap_sign] {
        set start [lindex $site 1]
        if {[string index $masked [expr {$start - 2}]] ne "\"" && [string index $masked [expr {$start + 2}]] ne "\""} {
            lappend sites $site
        }
    }
    set number {(?:^|[^A-Za-z0-9_.])([0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?[fFuUlL]*)(?=[^A-Za-z0-9_.]|$)}
    lappend sites {*}[regexp_sites constant $number $masked change_constant]
    lappend sites {*}[regexp_sites true_false {\m(true|false)\M} $masked swap_truth]
    return $sites
}

# A C++ line can be deleted when it holds one whole simple statement that is
# not a declaration or a return, so that the copy still builds.
proc cpp_deletable {masked previous next} {
    set text [string trim $masked]
    if {![string match *\; $text] || [regexp {[\{\}]} $text]} {
        return 0
    }
    if {![regexp {[;\{\}:]$} $previous] && $previous ne ""} {
        return 0
    }
    if {[regexp {^else\M} $next]} {
        return 0
    }
    set statement [string trimright [string range $text 0 end-1]]
    set name {\*?[A-Za-z_]\w*(?:\s*(?:\.|->|::)\s*[A-Za-z_]\w*|\[[^\]]*\])*}
    if {[regexp {^(?:break|continue)$} $statement] || [regexp {^throw\M} $statement]} {
        return 1
    }
    if {[regexp "^${name}\\s*(?:\\+|-|\\*|/|\\||&|%)?=\\s" $statement]} {
        return 1
    }
    if {[regexp "^(?:\\+\\+|--)${name}\$" $statement] || [regexp "^${name}(?:\\+\\+|--)\$" $statement]} {
        return 1
    }
    if {[regexp "^${name}\\s*\\(" $statement] && [closing $statement [string first ( $statement] ( )] == [string length $statement] - 1} {
        return 1
    }
    if {[regexp "^${name} << " $statement]} {
        return 1
    }
    if {[regexp {^(?:if|while) \(} $statement]} {
        set end [closing $statement [string first ( $statement] ( )]
        return [expr {$end > 0 && $end < [string length $statement] - 2}]
    }
    return 0
}

proc tcl_deletable {line masked previous context} {
    set text [string trim $line]
    if {$context ne "script" || $text eq "" || [string index $text 0] in {\} #}} {
        return 0
    }
    if {[string match {*\\} $text] || [string match {*\\} [string trimright $previous]]} {
        return 0
    }
    if {![info complete $text] || [regexp {^(?:proc|namespace)\M} $text]} {
        return 0
    }
    return 1
}

# Scale a constraint number the way that loosens it. A derate goes to 1.00.
proc scale_sites {line masked} {
    set words [regexp -all -inline {\S+} $masked]
    set command [lindex $words 0]
    set factor ""
    switch -glob -- $command {
        set { if {[string match *period* [lindex $words 1]]} { set factor 1.1 } }
        create_clock - set_max_delay - set_max_transition - set_max_capacitance - set_max_fanout { set factor 1.1 }
        set_clock_uncertainty - set_load { set factor 0.9 }
        set_timing_derate { set factor derate }
        set_input_delay - set_output_delay {
            if {[lsearch -exact $words -max] >= 0} {
                set factor 0.9
            } elseif {[lsearch -exact $words -min] >= 0} {
                set factor 1.1
            }
        }
    }
    if {$factor eq ""} {
        return {}
    }
    set sites {}
    set number {(?:^|[^A-Za-z0-9_.])([0-9]+(?:\.[0-9]+)?)(?=[^A-Za-z0-9_.]|$)}
    foreach {whole group} [regexp -all -indices -inline $number $masked] {
        lassign $group start end
        set text [string range $masked $start $end]
        if {$factor eq "derate"} {
            set value 1.00
        } else {
            set value [format %.4g [expr {$text * $factor}]]
        }
        if {$value != $text} {
            lappend sites [list scale $start $end $value]
        }
    }
    return $sites
}

# Fragment of the anchor that holds the site and occurs once in it
proc unique_fragment {anchor start end} {
    set length [string length $anchor]
    while {1} {
        set fragment [string range $anchor $start $end]
        if {[llength [regexp -all -indices -inline ***=$fragment $anchor]] == 1} {
            return [list $start $end]
        }
        if {$start == 0 && $end == $length - 1} {
            return {}
        }
        # widen by one word on each side
        while {$start > 0} {
            incr start -1
            if {$start == 0 || [string index $anchor [expr {$start - 1}]] eq " "} {
                break
            }
        }
        while {$end < $length - 1} {
            incr end
            if {$end == $length - 1 || [string index $anchor [expr {$end + 1}]] eq " "} {
                break
            }
        }
    }
}

# Candidate lines
#
# Every line of a pool with at least one site is a candidate, if its trimmed
# text occurs once in its file, so that the runner can find it again.

proc candidates {language path text taken} {
    set lines [split $text "\n"]
    set masked [expr {$language eq "cpp" ? [mask_cpp $lines] : [mask_tcl $lines]}]
    if {$language ne "cpp"} {
        set contexts [tcl_contexts $masked]
    }
    set counts {}
    foreach line $lines {
        dict incr counts [string trim $line]
    }
    set result {}
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        set anchor [string trim $line]
        if {$anchor eq "" || [string first "\t" $line] >= 0 || [dict get $counts $anchor] != 1} {
            continue
        }
        if {[dict exists $taken [list $path $anchor]]} {
            continue
        }
        set mask [lindex $masked $i]
        set previous ""
        for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
            set previous [string trim [lindex $masked $j]]
            if {$previous ne ""} {
                break
            }
        }
        set next ""
        for {set j [expr {$i + 1}]} {$j < [llength $lines]} {incr j} {
            set next [string trim [lindex $masked $j]]
            if {$next ne ""} {
                break
            }
        }
        switch -- $language {
            cpp {
                set sites [code_sites $line $mask cpp]
                if {[cpp_deletable $mask $previous $next]} {
                    lappend sites [list delete 0 [expr {[string length $line] - 1}] ""]
                }
            }
            tcl {
                set sites [code_sites $line $mask tcl]
                if {[tcl_deletable $line $mask [lindex $lines [expr {$i - 1}]] [lindex $contexts $i]]} {
                    lappend sites [list delete 0 [expr {[string length $line] - 1}] ""]
                }
            }
            sdc {
                set sites [scale_sites $line $mask]
                if {[tcl_deletable $line $mask [lindex $lines [expr {$i - 1}]] [lindex $contexts $i]]} {
                    lappend sites [list delete 0 [expr {[string length $line] - 1}] ""]
                }
            }
        }
        set sites [lmap site $sites {
            if {[lindex $site 0] ni [dict get $::operators $language]} continue
            set site
        }]
        if {[llength $sites]} {
            lappend result [list $path $line $sites]
        }
    }
    return $result
}

# Read the table
set rows {}
set header_lines {}
if {[file exists $table]} {
    set channel [open $table r]
    foreach line [split [read -nonewline $channel] "\n"] {
        if {[string index $line 0] eq "#"} {
            lappend header_lines $line
            continue
        }
        set fields [split $line "\t"]
        if {$fields eq $columns} {
            continue
        }
        if {[llength $fields] != [llength $columns]} {
            puts stderr "draw: $table: a row has [llength $fields] fields, not [llength $columns]"
            exit 1
        }
        lappend rows $fields
    }
    close $channel
}
set taken {}
set next_id 1
foreach row $rows {
    dict set taken [list [lindex $row 2] [lindex $row 3]] 1
    if {[regexp {^f(\d+)$} [lindex $row 0] -> number]} {
        set next_id [expr {max($next_id, $number + 1)}]
    }
}

# Draw
set commit [string range [exec git -C $root rev-parse $revision] 0 9]
expr {srand($seed)}
puts "draw: seed $seed on commit $commit"
set added {}
foreach pool {engine tcl sdc} {
    set count [dict get $counts $pool]
    if {$count == 0} {
        continue
    }
    set language [dict get $pools $pool language]
    set pool_lines {}
    set files [split [exec git -C $root ls-tree -r --name-only $commit] "\n"]
    foreach path [lsearch -all -inline -regexp $files [dict get $pools $pool pattern]] {
        set text [exec git -C $root show $commit:$path]
        lappend pool_lines {*}[candidates $language $path $text $taken]
    }
    puts "draw: $pool pool has [llength $pool_lines] candidate lines"
    for {set k 0} {$k < $count} {incr k} {
        if {[llength $pool_lines] == 0} {
            puts stderr "draw: the $pool pool has no lines left"
            exit 1
        }
        set pick [expr {int(rand() * [llength $pool_lines])}]
        lassign [lindex $pool_lines $pick] path line sites
        set pool_lines [lreplace $pool_lines $pick $pick]

        # pick an operator, then one of its sites
        set names [lsort -unique [lmap site $sites {lindex $site 0}]]
        set operator [lindex $names [expr {int(rand() * [llength $names])}]]
        set choices [lsearch -all -inline -index 0 $sites $operator]
        lassign [lindex $choices [expr {int(rand() * [llength $choices])}]] operator start end replacement

        # express the change as a fragment of the trimmed line
        set anchor [string trim $line]
        set offset [expr {[string length $line] - [string length [string trimleft $line]]}]
        if {$operator eq "delete"} {
            set original $anchor
            set mutated ""
        } else {
            set start [expr {$start - $offset}]
            set end [expr {$end - $offset}]
            set span [unique_fragment $anchor $start $end]
            if {$span eq ""} {
                incr k -1
                continue
            }
            lassign $span from to
            set original [string range $anchor $from $to]
            set mutated [string range $anchor $from [expr {$start - 1}]]$replacement[string range $anchor [expr {$end + 1}] $to]
        }
        set check [dict get $pools $pool check]
        if {$pool eq "sdc" && [regexp {^(set_max_delay|set_false_path)\M} $anchor]} {
            set check constrained
        }
        set row [list f$next_id "seed $seed at $commit" $path $anchor $operator $original $mutated \
            [dict get $pools $pool catcher] $check open]
        incr next_id
        lappend rows $row
        lappend added $row
        puts "draw: [lindex $row 0] $path $operator: [list $original] -> [list $mutated]"
    }
}

# Write the table
if {[llength $header_lines] == 0} {
    set header_lines [list \
        "# Planted faults. Rows are added by tests/faults/draw.tcl and never removed;" \
        "# anchors, expected checks and status are kept by hand (tests/faults/README.md)."]
}
set channel [open $table w]
puts $channel [join $header_lines "\n"]
puts $channel [join $columns "\t"]
foreach row $rows {
    puts $channel [join $row "\t"]
}
close $channel
puts "draw: added [llength $added] rows to $table"
