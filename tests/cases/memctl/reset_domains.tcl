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
proc stages_of {flop} {
    global flop_q direct_loads
    set stages 1
    while {1} {
        set next ""
        if {[info exists direct_loads($flop_q($flop))]} {
            foreach load $direct_loads($flop_q($flop)) {
                foreach name [names_of $flop_q($load)] {
                    if {[string match "*sync_ff[expr {$stages + 1}]" [lindex $name 0]]} { set next $load }
                }
            }
        }
        if {$next eq ""} { return $stages }
        incr stages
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

# A Tcl error would exit 1 like a failing design, so it stops the check
# with exit 2 instead.
if {[catch {
    # options
    set design ""
    set top ""
    set netlist ""
    if {[llength $argv] % 2} { fail "usage: reset_domains.tcl --design FILE --top NAME --netlist FILE" }
    foreach {option value} $argv {
        switch -- $option {
            --design  { set design $value }
            --top     { set top $value }
            --netlist { set netlist $value }
            default   { fail "unknown option $option" }
        }
    }
    if {$design eq "" || $top eq "" || $netlist eq ""} {
        fail "usage: reset_domains.tcl --design FILE --top NAME --netlist FILE"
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
            foreach bit $flop_data($flop) { set value [expr {$value | $mask($bit)}] }
            if {$value != $holder_mask($flop)} {
                set holder_mask($flop) $value
                set changed 1
            }
        }
        if {!$changed} { break }
    }
    puts "reset-domains: $top: [llength $holders] holders, sets settled in $passes passes"

    # check every flip-flop with an asynchronous pin
    set failing_flops 0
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

        incr failing_flops
        foreach bit [sources_of $flop $offending] {
            foreach capture [names_of $flop_q($flop)] {
                foreach source [names_of $bit] {
                    lassign $capture capture_name capture_index capture_width
                    lassign $source source_name source_index source_width
                    set key [list $capture_name [set_names $own] $source_name [set_names $mask($bit)]]
                    dict set failures $key capture $capture_index 1
                    dict set failures $key capture_width $capture_width
                    dict set failures $key source $source_index 1
                    dict set failures $key source_width $source_width
                }
            }
        }
    }

    # register failures
    set lines {}
    set registers [dict create]
    dict for {key entry} $failures {
        lassign $key capture_name capture_set source_name source_set
        dict set registers $capture_name 1
        lappend lines [format "FAIL %s%s %s samples %s%s %s" \
            $capture_name [bits_text [dict size [dict get $entry capture]] [dict get $entry capture_width]] $capture_set \
            $source_name [bits_text [dict size [dict get $entry source]] [dict get $entry source_width]] $source_set]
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
            set stages [expr {min($stages, [stages_of $flop])}]
        }
        if {[dict size $indices] < 2 || !($source_mask & ~$own) || $stages >= 3} { continue }
        incr short_buses
        lappend lines [format "FAIL %s %s with %d stages captures %s%s %s" $name [set_names $own] $stages \
            $source_name [bits_text [dict size $indices] $width] [set_names $source_mask]]
    }

    foreach line [lsort $lines] {
        puts $line
    }

    set summary "flip-flops [llength $flops], holders [llength $holders], failing flip-flops $failing_flops,\
                 failing registers [dict size $registers], register failures [dict size $failures],\
                 short bus synchronizers $short_buses, exempt synchronizer first stages $exempt"
    if {$failing_flops || $short_buses} {
        puts "reset-domains: $top: FAIL: $summary"
        exit 1
    }
    puts "reset-domains: $top: PASS: $summary"
} message]} {
    fail "internal error: $message"
}
