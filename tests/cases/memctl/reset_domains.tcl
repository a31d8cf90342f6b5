#!/usr/bin/env tclsh
# Reset-domain check

package require json

proc fail {message} {
    puts stderr "reset-domains: $message"
    exit 2
}

proc read_json {path} {
    if {[catch {
        set channel [open $path]
        set text [read $channel]
        close $channel
        set value [json::json2dict $text]
    } message]} {
        fail "cannot read $path: $message"
    }
    return $value
}

# Reset names of a set, as a sorted list
proc set_names {mask} {
    global resets
    set names {}
    dict for {reset bit} $resets {
        if {$mask & $bit} { lappend names $reset }
    }
    return "{[join [lsort $names] { }]}"
}

proc bits_text {count width} {
    if {$width == 1} { return "" }
    return " ($count of $width bits)"
}

# Net bits that feed the flip-flop pins, each after the bits it depends on.
# A holder's output depends on nothing here, since its set is settled
# between passes.
proc order_of {roots} {
    global driver inputs top
    set order {}
    foreach root $roots {
        if {[info exists state($root)]} { continue }
        set state($root) 1
        set stack [list [list $root 0]]
        while {[llength $stack]} {
            lassign [lindex $stack end] bit index
            if {$bit in {0 1 x z}} {
                set depends {}
            } elseif {![info exists driver($bit)]} {
                fail "$top: net bit $bit has no driver"
            } elseif {$driver($bit) in {port macro}} {
                set depends {}
            } else {
                set depends $inputs($driver($bit))
            }
            if {$index < [llength $depends]} {
                lset stack end 1 [expr {$index + 1}]
                set next [lindex $depends $index]
                if {![info exists state($next)]} {
                    set state($next) 1
                    lappend stack [list $next 0]
                } elseif {$state($next) == 1} {
                    fail "$top: combinational loop through net bit $next"
                }
                continue
            }
            set state($bit) 2
            lappend order $bit
            set stack [lreplace $stack[set stack {}] end end]
        }
    }
    return $order
}

# Sets of every ordered net bit, given the holders' present sets
proc settle_pass {order} {
    global mask driver inputs port_mask holder_mask
    foreach bit $order {
        if {$bit in {0 1 x z}} { continue }
        set source $driver($bit)
        if {$source eq "port"} {
            set mask($bit) $port_mask($bit)
        } elseif {$source eq "macro"} {
            set mask($bit) 0
        } elseif {[info exists holder_mask($source)]} {
            set mask($bit) $holder_mask($source)
        } else {
            set value 0
            foreach input $inputs($source) { set value [expr {$value | $mask($input)}] }
            set mask($bit) $value
        }
    }
}

# The deepest public name stands in where no register name was kept.
proc names_of {bit} {
    global register_names public_names port_name driver
    if {[info exists port_name($bit)]} { return [list $port_name($bit)] }
    if {[info exists register_names($bit)]} { return $register_names($bit) }
    if {[info exists public_names($bit)]} {
        set best {}
        foreach name $public_names($bit) {
            set depth [llength [split [lindex $name 0] .]]
            lappend best [list $depth [string length [lindex $name 0]] $name]
        }
        set best [lsort -index 0 -integer -decreasing [lsort -index 1 -integer [lsort -index 2 $best]]]
        return [list [lindex $best 0 2]]
    }
    return [list [list $driver($bit) 0 1]]
}

# Follow buffers back from a net bit
proc root_of {bit} {
    global driver gate_type inputs
    while {[info exists driver($bit)] && [info exists gate_type($driver($bit))]
           && $gate_type($driver($bit)) eq "BUF"} {
        set bit [lindex $inputs($driver($bit)) 0]
    }
    return $bit
}

# Stages of a synchronizer chain, from its first stage
proc chain_of {flop} {
    global flop_q direct_loads
    set chain [list $flop]
    while {1} {
        set next ""
        if {[info exists direct_loads($flop_q($flop))]} {
            foreach load $direct_loads($flop_q($flop)) {
                foreach name [names_of $flop_q($load)] {
                    if {[string match "*sync_ff[expr {[llength $chain] + 1}]" [lindex $name 0]]} { set next $load }
                }
            }
        }
        if {$next eq ""} { return $chain }
        lappend chain $next
        set flop $next
    }
}

# First stage of a synchronizer: named sync_ff1, with nothing but D, and D
# driven through buffers alone by a flip-flop, a macro or a reset port
proc synchronizer_source {flop} {
    global flop_data flop_d driver port_mask
    set synchronizer ""
    foreach name [names_of $::flop_q($flop)] {
        if {[string match *sync_ff1 [lindex $name 0]]} { set synchronizer [lindex $name 0] }
    }
    if {$synchronizer eq "" || [llength $flop_data($flop)] != 1} { return "" }
    set root [root_of $flop_d($flop)]
    if {![info exists driver($root)]} { return "" }
    if {$driver($root) eq "port" && !$port_mask($root)} { return "" }
    if {$driver($root) ne "port" && $driver($root) ne "macro" && ![info exists ::flop_q($driver($root))]} {
        return ""
    }
    return [list $synchronizer $root]
}

# Sources of a flip-flop's data whose set holds a reset outside its own
proc sources_of {flop offending} {
    global mask driver inputs flop_data flop_q
    set found {}
    set stack {}
    foreach bit $flop_data($flop) {
        if {$mask($bit) & $offending} { lappend stack $bit }
    }
    while {[llength $stack]} {
        set bit [lindex $stack end]
        set stack [lreplace $stack[set stack {}] end end]
        if {[info exists seen($bit)]} { continue }
        set seen($bit) 1
        set source $driver($bit)
        if {$source eq "port" || [info exists flop_q($source)]} {
            lappend found $bit
            continue
        }
        foreach input $inputs($source) {
            if {$mask($input) & $offending} { lappend stack $input }
        }
    }
    return $found
}

# Accepted crossings: a list of crossing blocks, each a dictionary of
# capture and sampled patterns, a scheme and a reason
proc read_allow {path} {
    if {[catch {
        set channel [open $path]
        set text [read $channel]
        close $channel
    } message]} {
        fail "cannot read $path: $message"
    }
    set lines {}
    foreach line [split $text \n] {
        if {![string match "#*" [string trimleft $line]]} { lappend lines $line }
    }
    set body [join $lines \n]
    if {[catch {llength $body} count] || $count % 2} { fail "$path is not a list of crossing blocks" }
    set entries {}
    foreach {word block} $body {
        set number [expr {[llength $entries] + 1}]
        if {$word ne "crossing"} { fail "$path: entry $number begins with $word" }
        if {[catch {dict size $block} size] || $size != 4} {
            fail "$path: entry $number must give capture, sampled, scheme and reason once each"
        }
        foreach key {capture sampled scheme reason} {
            if {![dict exists $block $key]} { fail "$path: entry $number has no $key" }
        }
        if {[dict get $block scheme] ni {fifo_word two_samples}} {
            fail "$path: entry $number has unknown scheme [dict get $block scheme]"
        }
        if {[string trim [dict get $block reason]] eq ""} { fail "$path: entry $number gives no reason" }

        # Only * is a wildcard, so that the brackets of memory words match as written.
        foreach key {capture sampled} {
            if {![llength [dict get $block $key]]} { fail "$path: entry $number has no $key pattern" }
            set patterns {}
            foreach pattern [dict get $block $key] {
                lappend patterns [string map [list \\ \\\\ \[ \\\[ \] \\\] ? \\?] $pattern]
            }
            dict set block $key $patterns
        }
        lappend entries $block
    }
    return $entries
}

proc matches {patterns names} {
    foreach pattern $patterns {
        foreach name $names {
            if {[string match $pattern $name]} { return 1 }
        }
    }
    return 0
}

proc plain_names {bit} {
    global plain_memo
    if {![info exists plain_memo($bit)]} {
        set plain_memo($bit) {}
        foreach name [names_of $bit] { lappend plain_memo($bit) [lindex $name 0] }
    }
    return $plain_memo($bit)
}

proc inside {prefix names} {
    foreach name $names {
        if {[string first "$prefix." $name] == 0} { return 1 }
    }
    return 0
}

# Gates and leaf bits of the combinational cone behind some net bits
proc cone_of {bits} {
    global driver gate_type inputs
    set gates {}
    set leaves {}
    set queue {}
    foreach bit $bits {
        if {![info exists seen($bit)]} {
            set seen($bit) 1
            lappend queue $bit
        }
    }
    for {set position 0} {$position < [llength $queue]} {incr position} {
        set bit [lindex $queue $position]
        if {![info exists driver($bit)] || ![info exists gate_type($driver($bit))]} {
            lappend leaves $bit
            continue
        }
        lappend gates $driver($bit)
        foreach input $inputs($driver($bit)) {
            if {![info exists seen($input)]} {
                set seen($input) 1
                lappend queue $input
            }
        }
    }
    return [list $gates $leaves]
}

# A FIFO word is a holder inside an instance that also synchronizes a
# register of the word's clock into the capturing register's clock.
proc confirm_fifo_word {capture source} {
    global flop_q inputs clock first_stages flop_d driver pointer_synchronizer
    if {![info exists flop_q($source)]} { return "not a register" }
    if {[llength $inputs($source)]} { return "has an asynchronous pin, so it is not FIFO storage" }
    set prefix ""
    foreach name [plain_names $flop_q($source)] {
        regexp {^(.*)\.[^.]+$} $name -> prefix
    }
    if {$prefix eq ""} { return "is not inside an instance" }
    set key [list $prefix $clock($source) $clock($capture)]
    if {[info exists pointer_synchronizer($key)]} { return $pointer_synchronizer($key) }

    set result "$prefix has no write-pointer synchronizer into the capturing clock"
    foreach first $first_stages {
        if {![inside $prefix [plain_names $flop_q($first)]]} { continue }
        set chain [chain_of $first]
        if {[llength $chain] < 2 || $clock([lindex $chain end]) ne $clock($capture)} { continue }
        set root [root_of $flop_d($first)]
        if {![info exists driver($root)] || ![info exists flop_q($driver($root))]} { continue }
        set pointer $driver($root)
        if {$clock($pointer) ne $clock($source)} { continue }
        if {![inside $prefix [plain_names $flop_q($pointer)]]} { continue }
        set result ""
        break
    }
    set pointer_synchronizer($key) $result
    return $result
}

# Last synchronizer stages in the enable cone of a flip-flop
proc enable_synchronizers {flop} {
    global flop_enable driver last_stage enable_memo
    if {![info exists enable_memo($flop)]} {
        set stages {}
        lassign [cone_of [list $flop_enable($flop)]] gates leaves
        foreach leaf $leaves {
            if {[info exists driver($leaf)] && [info exists last_stage($driver($leaf))]} { lappend stages $driver($leaf) }
        }
        set enable_memo($flop) $stages
    }
    return $enable_memo($flop)
}

# Whether an XOR or XNOR gate in a flip-flop's data cone compares two
# register bits
proc compared {capture first second} {
    global flop_data flop_q gate_type inputs compare_memo
    if {![info exists compare_memo($capture)]} {
        set pairs [dict create]
        lassign [cone_of $flop_data($capture)] gates leaves
        foreach gate $gates {
            if {$gate_type($gate) ni {XOR XNOR}} { continue }
            lassign $inputs($gate) a b
            dict set pairs [lsort [list [root_of $a] [root_of $b]]] 1
        }
        set compare_memo($capture) $pairs
    }
    return [dict exists $compare_memo($capture) [lsort [list $flop_q($first) $flop_q($second)]]]
}

# Two samples in series on the capturing register's clock, both enabled
# from one synchronizer's last stage and compared in the capturing
# register's data cone. The sampled register may be either sample.
proc confirm_two_samples {capture source} {
    global flop_q flop_d driver direct_loads clock flop_enable
    if {![info exists flop_q($source)]} { return "not a register" }
    set pairs {}
    set root [root_of $flop_d($source)]
    if {[info exists driver($root)] && [info exists flop_q($driver($root))]} {
        lappend pairs [list $driver($root) $source]
    }
    if {[info exists direct_loads($flop_q($source))]} {
        foreach load $direct_loads($flop_q($source)) { lappend pairs [list $source $load] }
    }
    set reason "no second sample in series on the capturing clock"
    set capture_names [plain_names $flop_q($capture)]
    foreach pair $pairs {
        lassign $pair first second
        if {$first eq $second} { continue }
        set overlap 0
        foreach name [concat [plain_names $flop_q($first)] [plain_names $flop_q($second)]] {
            if {$name in $capture_names} { set overlap 1 }
        }
        if {$overlap} { continue }
        if {$clock($first) ne $clock($capture) || $clock($second) ne $clock($capture)} { continue }
        if {![info exists flop_enable($first)] || ![info exists flop_enable($second)]} {
            set reason "the samples have no enable"
            continue
        }
        set common 0
        set first_synchronizers [enable_synchronizers $first]
        foreach stage [enable_synchronizers $second] {
            if {$stage in $first_synchronizers} { set common 1 }
        }
        if {!$common} {
            set reason "the samples are not enabled from one synchronizer output"
            continue
        }
        if {![compared $capture $first $second]} {
            set reason "no comparison of the two samples in its data cone"
            continue
        }
        return ""
    }
    return $reason
}

# Unconfirmed pairs of a crossing, as text, or nothing when every pair
# holds. A FIFO word depends on the capturing register through its clock
# alone.
proc confirm_crossing {scheme captures sources} {
    global clock confirmed flop_q
    if {$scheme eq "fifo_word"} {
        set representatives [dict create]
        foreach capture $captures {
            if {![dict exists $representatives $clock($capture)]} { dict set representatives $clock($capture) $capture }
        }
        set captures [dict values $representatives]
    }
    set problems {}
    foreach capture $captures {
        foreach source $sources {
            set key [list $scheme $capture $source]
            if {![info exists confirmed($key)]} { set confirmed($key) [confirm_$scheme $capture $source] }
            if {$confirmed($key) eq ""} { continue }
            set source_name [expr {[info exists flop_q($source)] ? [lindex [plain_names $flop_q($source)] 0] : $source}]
            lappend problems "[lindex [plain_names $flop_q($capture)] 0] samples $source_name: $confirmed($key)"
        }
    }
    return $problems
}

# Keep the first unconfirmed pair of an entry in name order, so that the
# report does not depend on the netlist's cell order.
proc note_unconfirmed {number problems} {
    global unconfirmed
    foreach problem $problems {
        if {![info exists unconfirmed($number)] || [string compare $problem $unconfirmed($number)] < 0} {
            set unconfirmed($number) $problem
        }
    }
}

# Add one capturing bit and one sampled bit to a crossing line
proc note {table key capture source flop sampled} {
    upvar $table lines
    lassign $capture capture_name capture_index capture_width
    lassign $source source_name source_index source_width
    dict set lines $key capture $capture_index 1
    dict set lines $key capture_width $capture_width
    dict set lines $key source $source_index 1
    dict set lines $key source_width $source_width
    dict set lines $key flops $flop 1
    dict set lines $key sources $sampled 1
}

proc line_text {key entry} {
    lassign $key capture_name capture_set source_name source_set
    format "%s%s %s samples %s%s %s" \
        $capture_name [bits_text [dict size [dict get $entry capture]] [dict get $entry capture_width]] $capture_set \
        $source_name [bits_text [dict size [dict get $entry source]] [dict get $entry source_width]] $source_set
}

# A Tcl error would exit 1 like a failing design, so it stops the check
# with exit 2 instead.
if {[catch {
    # options
    set design ""
    set top ""
    set netlist ""
    set allow ""
    if {[llength $argv] % 2} { fail "usage: reset_domains.tcl --design FILE --top NAME --netlist FILE ?--allow FILE?" }
    foreach {option value} $argv {
        switch -- $option {
            --design  { set design $value }
            --top     { set top $value }
            --netlist { set netlist $value }
            --allow   { set allow $value }
            default   { fail "unknown option $option" }
        }
    }
    if {$design eq "" || $top eq "" || $netlist eq ""} {
        fail "usage: reset_domains.tcl --design FILE --top NAME --netlist FILE ?--allow FILE?"
    }

    # reset ports and macros of the design
    set description [read_json $design]
    if {![dict exists $description reset port]} { fail "$design names no reset" }
    set reset_ports [list [dict get $description reset port]]
    if {[dict exists $description more_resets]} {
        foreach entry [dict get $description more_resets] {
            if {![dict exists $entry port]} { fail "$design: a more_resets entry names no port" }
            lappend reset_ports [dict get $entry port]
        }
    }
    set resets [dict create]
    foreach port $reset_ports {
        if {[dict exists $resets $port]} { fail "$design names reset $port twice" }
        dict set resets $port [expr {1 << [dict size $resets]}]
    }
    set macros {}
    if {[dict exists $description macros]} { set macros [dict get $description macros] }

    puts "reset-domains: $top: reading $netlist"
    set contents [read_json $netlist]
    if {![dict exists $contents modules $top]} { fail "$netlist has no module $top" }
    set module [dict get $contents modules $top]

    # Constants carry no reset. Yosys numbers net bits from 2, so the constant
    # names cannot meet a bit number.
    foreach constant {0 1 x z} {
        set mask($constant) 0
    }

    # input ports
    dict for {port entry} [dict get $module ports] {
        set direction [dict get $entry direction]
        set bits [dict get $entry bits]
        if {[dict exists $resets $port]} {
            if {$direction ne "input" || [llength $bits] != 1} { fail "reset $port is not a one-bit input of $top" }
        }
        if {$direction eq "inout"} { fail "$top: inout port $port is not supported" }
        if {$direction ne "input"} { continue }
        set index 0
        foreach bit $bits {
            set driver($bit) port
            set port_mask($bit) [expr {[dict exists $resets $port] ? [dict get $resets $port] : 0}]
            if {[llength $bits] == 1} {
                set port_name($bit) [list $port 0 1]
            } else {
                set port_name($bit) [list $port $index [llength $bits]]
            }
            incr index
        }
    }
    foreach port $reset_ports {
        if {![dict exists $module ports $port]} { fail "$top has no reset port $port" }
    }

    # classify the cells
    set combinational {BUF NOT AND NAND OR NOR XOR XNOR ANDNOT ORNOT MUX NMUX MUX4 MUX8 MUX16 AOI3 OAI3 AOI4 OAI4}
    set flops {}
    set macro_count 0
    set cell_count 0
    dict for {name cell} [dict get $module cells] {
        set type [dict get $cell type]
        set connections [dict get $cell connections]
        if {$type eq "\$scopeinfo"} { continue }
        incr cell_count
        set asynchronous ""
        set data ""
        if {[regexp {^\$_([A-Z0-9]+)_$} $type -> gate] && $gate in $combinational} {
            set kind gate
        } elseif {[regexp {^\$_DFF_[NP]_$} $type]} {
            set kind flop; set data {D}
        } elseif {[regexp {^\$_DFFE_[NP][NP]_$} $type]} {
            set kind flop; set data {D E}
        } elseif {[regexp {^\$_DFF_[NP][NP][01]_$} $type]} {
            set kind flop; set asynchronous {R}; set data {D}
        } elseif {[regexp {^\$_DFFE_[NP][NP][01][NP]_$} $type]} {
            set kind flop; set asynchronous {R}; set data {D E}
        } elseif {[regexp {^\$_DFFSR_[NP][NP][NP]_$} $type]} {
            set kind flop; set asynchronous {S R}; set data {D}
        } elseif {[regexp {^\$_DFFSRE_[NP][NP][NP][NP]_$} $type]} {
            set kind flop; set asynchronous {S R}; set data {D E}
        } elseif {[regexp {^\$_SDFF_[NP][NP][01]_$} $type]} {
            set kind flop; set data {D R}
        } elseif {[regexp {^\$_SDFFC?E_[NP][NP][01][NP]_$} $type]} {
            set kind flop; set data {D R E}
        } elseif {$type in $macros} {
            set kind macro
        } else {
            fail "$top: cannot classify cell $name of type $type"
        }

        # flip-flops: Q is driven, and the asynchronous pins set Q's set
        if {$kind eq "flop"} {
            set q [lindex [dict get $connections Q] 0]
            if {[info exists driver($q)]} { fail "$top: net bit $q has two drivers" }
            set driver($q) $name
            set flop_q($name) $q
            set flop_type($name) $type
            set inputs($name) {}
            foreach pin $asynchronous { lappend inputs($name) {*}[dict get $connections $pin] }
            set flop_data($name) {}
            foreach pin $data { lappend flop_data($name) {*}[dict get $connections $pin] }
            set flop_d($name) [lindex [dict get $connections D] 0]
            set flop_clock($name) [lindex [dict get $connections C] 0]
            if {"E" in $data} { set flop_enable($name) [lindex [dict get $connections E] 0] }
            lappend flops $name
            continue
        }

        # gates and macros, by their port directions
        if {![dict exists $cell port_directions]} { fail "$top: cell $name has no port directions" }
        set inputs($name) {}
        dict for {pin direction} [dict get $cell port_directions] {
            set bits [dict get $connections $pin]
            switch -- $direction {
                input { lappend inputs($name) {*}$bits }
                output {
                    foreach bit $bits {
                        if {[info exists driver($bit)]} { fail "$top: net bit $bit has two drivers" }
                        set driver($bit) [expr {$kind eq "macro" ? "macro" : $name}]
                    }
                }
                default { fail "$top: cell $name pin $pin is $direction" }
            }
        }
        if {$kind eq "macro"} { incr macro_count }
        if {$kind eq "gate"} { set gate_type($name) $gate }
    }
    if {![llength $flops]} { fail "$top has no flip-flops" }
    puts "reset-domains: $top: $cell_count cells, [llength $flops] flip-flops, $macro_count macros,\
          resets [join $reset_ports {, }]"

    # Register names of the flip-flops. A wire that a flip-flop drove before
    # flattening carries the register attribute. Flip-flops that opt merged
    # carry every such name, and memory bits have only their public name.
    foreach flop $flops {
        set is_q($flop_q($flop)) $flop
    }
    dict for {netname net} [dict get $module netnames] {
        if {[dict get $net hide_name]} { continue }
        set bits [dict get $net bits]
        set width [llength $bits]
        set offset [expr {[dict exists $net offset] ? [dict get $net offset] : 0}]
        set upto [expr {[dict exists $net upto] ? [dict get $net upto] : 0}]
        set register [dict exists $net attributes register]
        set position 0
        foreach bit $bits {
            if {[info exists is_q($bit)]} {
                set index [expr {$upto ? $offset + $width - 1 - $position : $offset + $position}]
                if {$register} {
                    lappend register_names($bit) [list $netname $index $width]
                } else {
                    lappend public_names($bit) [list $netname $index $width]
                }
            }
            incr position
        }
    }

    # flip-flops whose D is driven directly by each bit
    foreach flop $flops {
        lappend direct_loads([root_of $flop_d($flop)]) $flop
    }

    # clocks and synchronizer stages
    foreach flop $flops {
        set clock($flop) [root_of $flop_clock($flop)]
    }
    set first_stages {}
    foreach flop $flops {
        if {[matches {*sync_ff1} [plain_names $flop_q($flop)]]} { lappend first_stages $flop }
    }
    foreach first $first_stages {
        set chain [chain_of $first]
        if {[llength $chain] > 1} { set last_stage([lindex $chain end]) 1 }
    }

    set entries {}
    if {$allow ne ""} {
        set entries [read_allow $allow]
        puts "reset-domains: $top: [llength $entries] allow entries in $allow"
    }
    set entry_count [llength $entries]
    for {set number 0} {$number < $entry_count} {incr number} {
        set accepted_count($number) 0
    }

    # Holders, the flip-flops without an asynchronous pin, take the union of
    # their data cone's sets. A holder that is a synchronizer's first stage
    # keeps an empty set, because the crossing is resolved there.
    set holders {}
    foreach flop $flops {
        if {[llength $inputs($flop)]} { continue }
        lappend holders $flop
        set holder_mask($flop) 0
        if {[synchronizer_source $flop] ne ""} { set settled($flop) 1 }
    }

    # A holder that an allow entry names as capturing takes nothing from the
    # registers that the entry names as sampled, once the scheme is
    # confirmed. Otherwise a FIFO word read at the far end would carry the
    # writing side's reset into every holder that keeps it.
    set holder_cuts {}
    if {$entry_count} {
        foreach flop $holders {
            if {[info exists settled($flop)]} { continue }
            set names [plain_names $flop_q($flop)]
            set candidates {}
            for {set number 0} {$number < $entry_count} {incr number} {
                if {[matches [dict get [lindex $entries $number] capture] $names]} { lappend candidates $number }
            }
            if {![llength $candidates]} { continue }

            lassign [cone_of $flop_data($flop)] gates leaves
            set kept {}
            foreach leaf $leaves {
                set number -1
                if {[info exists driver($leaf)] && [info exists flop_q($driver($leaf))]} {
                    set leaf_names [plain_names $leaf]
                    foreach candidate $candidates {
                        if {[matches [dict get [lindex $entries $candidate] sampled] $leaf_names]} {
                            set number $candidate
                            break
                        }
                    }
                }
                if {$number < 0} {
                    lappend kept $leaf
                    continue
                }
                set scheme [dict get [lindex $entries $number] scheme]
                set problems [confirm_crossing $scheme [list $flop] [list $driver($leaf)]]
                if {![llength $problems]} {
                    lappend holder_cuts [list $flop $leaf $number]
                    continue
                }
                lappend kept $leaf
                note_unconfirmed $number $problems
            }
            if {[llength $kept] < [llength $leaves]} { set holder_leaves($flop) $kept }
        }
    }

    set roots {}
    foreach flop $flops {
        lappend roots {*}$inputs($flop) {*}$flop_data($flop)
    }
    set order [order_of $roots]

    # settle the holders' sets, which only grow
    set passes 0
    while {1} {
        incr passes
        settle_pass $order
        set changed 0
        foreach flop $holders {
            if {[info exists settled($flop)]} { continue }
            set value 0
            if {[info exists holder_leaves($flop)]} {
                foreach bit $holder_leaves($flop) { set value [expr {$value | $mask($bit)}] }
            } else {
                foreach bit $flop_data($flop) { set value [expr {$value | $mask($bit)}] }
            }
            if {$value != $holder_mask($flop)} {
                set holder_mask($flop) $value
                set changed 1
            }
        }
        if {!$changed} { break }
    }
    puts "reset-domains: $top: [llength $holders] holders, sets settled in $passes passes"

    # check every flip-flop with an asynchronous pin
    set exempt 0
    set failures [dict create]
    set buses [dict create]
    foreach flop $flops {
        if {![llength $inputs($flop)] && ![info exists settled($flop)]} { continue }
        set own 0
        foreach bit $inputs($flop) { set own [expr {$own | $mask($bit)}] }
        set data 0
        foreach bit $flop_data($flop) { set data [expr {$data | $mask($bit)}] }
        set offending [expr {$data & ~$own}]
        if {!$offending} { continue }

        set synchronizer [synchronizer_source $flop]
        if {$synchronizer ne ""} {
            incr exempt
            lassign $synchronizer name root
            foreach source [names_of $root] {
                set key [list $name $own [lindex $source 0]]
                dict lappend buses $key [list $flop [lindex $source 1] [lindex $source 2] $mask($root)]
            }
            continue
        }

        foreach bit [sources_of $flop $offending] {
            foreach capture [names_of $flop_q($flop)] {
                foreach source [names_of $bit] {
                    set key [list [lindex $capture 0] [set_names $own] [lindex $source 0] [set_names $mask($bit)]]
                    note failures $key $capture $source $flop $driver($bit)
                }
            }
        }
    }

    # Each failure goes to the first allow entry whose patterns name both
    # registers, and is accepted when that entry's scheme is confirmed.
    set accepted [dict create]
    set failing_flops [dict create]
    set registers [dict create]
    set lines {}
    set register_failures 0
    dict for {key entry} $failures {
        lassign $key capture_name capture_set source_name source_set
        set number -1
        for {set candidate 0} {$candidate < $entry_count} {incr candidate} {
            set allowed [lindex $entries $candidate]
            if {[matches [dict get $allowed capture] [list $capture_name]]
                && [matches [dict get $allowed sampled] [list $source_name]]} {
                set number $candidate
                break
            }
        }
        if {$number >= 0} {
            set scheme [dict get [lindex $entries $number] scheme]
            set problems [confirm_crossing $scheme [dict keys [dict get $entry flops]] [dict keys [dict get $entry sources]]]
            if {![llength $problems]} {
                dict set accepted [linsert $key 0 $scheme] $entry
                incr accepted_count($number)
                continue
            }
            note_unconfirmed $number $problems
        }
        foreach flop [dict keys [dict get $entry flops]] { dict set failing_flops $flop 1 }
        dict set registers $capture_name 1
        incr register_failures
        lappend lines "FAIL [line_text $key $entry]"
    }

    # crossings into the holders that an entry cut
    foreach cut $holder_cuts {
        lassign $cut flop leaf number
        if {!($mask($leaf) & ~$holder_mask($flop))} { continue }
        set scheme [dict get [lindex $entries $number] scheme]
        foreach capture [names_of $flop_q($flop)] {
            foreach source [names_of $leaf] {
                set key [list $scheme [lindex $capture 0] [set_names $holder_mask($flop)] \
                         [lindex $source 0] [set_names $mask($leaf)]]
                if {![dict exists $accepted $key]} { incr accepted_count($number) }
                note accepted $key $capture $source $flop $driver($leaf)
            }
        }
    }

    # Bus synchronizers: a register of two or more bits that another reset can
    # clear at once needs a third stage, because the capturing side's own copy of
    # that reset arrives up to two of its cycles later.
    set short_buses 0
    dict for {key members} $buses {
        lassign $key name own source_name
        set indices [dict create]
        set source_mask 0
        set stages 3
        foreach member $members {
            lassign $member flop index width bit_mask
            dict set indices $index 1
            set source_mask [expr {$source_mask | $bit_mask}]
            set stages [expr {min($stages, [llength [chain_of $flop]])}]
        }
        if {[dict size $indices] < 2 || !($source_mask & ~$own) || $stages >= 3} { continue }
        incr short_buses
        lappend lines [format "FAIL %s %s with %d stages captures %s%s %s" $name [set_names $own] $stages \
            $source_name [bits_text [dict size $indices] $width] [set_names $source_mask]]
    }

    foreach line [lsort $lines] {
        puts $line
    }

    # allow entries that match nothing or cannot be confirmed
    set failing_entries 0
    for {set number 0} {$number < $entry_count} {incr number} {
        set scheme [dict get [lindex $entries $number] scheme]
        if {[info exists unconfirmed($number)]} {
            incr failing_entries
            puts [format "FAIL allow entry %d (%s) not confirmed: %s" [expr {$number + 1}] $scheme $unconfirmed($number)]
        } elseif {!$accepted_count($number)} {
            incr failing_entries
            puts [format "FAIL allow entry %d (%s) matches nothing" [expr {$number + 1}] $scheme]
        }
    }

    set accepted_lines {}
    dict for {key entry} $accepted {
        lappend accepted_lines "ACCEPT [lindex $key 0] [line_text [lrange $key 1 end] $entry]"
    }
    foreach line [lsort $accepted_lines] {
        puts $line
    }

    set summary "flip-flops [llength $flops], holders [llength $holders], failing flip-flops\
                 [dict size $failing_flops], failing registers [dict size $registers], register failures\
                 $register_failures, accepted crossings [dict size $accepted], failing allow entries\
                 $failing_entries, short bus synchronizers $short_buses, exempt synchronizer first stages $exempt"
    if {[dict size $failing_flops] || $short_buses || $failing_entries} {
        puts "reset-domains: $top: FAIL: $summary"
        exit 1
    }
    puts "reset-domains: $top: PASS: $summary"
} message]} {
    fail "internal error: $message"
}
