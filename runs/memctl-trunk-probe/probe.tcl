# Trunk probes on a routed result

# Run inside openroad with BLOCK, ODB and PROBE set:
#   PROBE=nets  PINS="driver pins"        each driver's net on the rc estimate alone
#   PROBE=pairs TRIALS="cell {pins} ..."  like-pin swaps, both nets estimated before and after
#   PROBE=split                           the two least critical loads of the trunk register behind a buffer
foreach file {block load export retime apply route extract round} {
    source [file join $::env(ELSTER_ECO_ROOT) tcl $file.tcl]
}
set block [eco::read_block $::env(BLOCK)]
set block [eco::load_block $block -odb $::env(ODB)]

# slow setup TNS summed over both modes, in ps
proc tns {} {
    set total 0
    foreach scene {func.slow coremux.slow} {
        foreach end [find_timing_paths -scenes $scene -path_delay max -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1] {
            set total [expr {$total + [$end slack]}]
        }
    }
    return [expr {$total * 1e12}]
}

proc net_of {pin} {
    return [get_full_name [get_nets -of_objects [get_pins $pin]]]
}

# trade the nets of two pins of one cell
proc swap {cell a b} {
    set inst [[ord::get_db_block] findInst $cell]
    set first [$inst findITerm $a]
    set second [$inst findITerm $b]
    set net_a [$first getNet]
    set net_b [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $net_b
    $second connect $net_a
    est::estimate_parasitic_net [sta::find_net [$net_a getName]]
    est::estimate_parasitic_net [sta::find_net [$net_b getName]]
}

switch -- $::env(PROBE) {
    nets {
        eco::estimate_edited $block {}
        set base [tns]
        puts "probe base [format %.2f $base]"
        foreach pin $::env(PINS) {
            set net [net_of $pin]
            eco::estimate_edited $block [list $net]
            puts [format "probe net %s delta %.2f" $net [expr {[tns] - $base}]]
        }
    }
    pairs {
        eco::estimate_edited $block {}
        puts "probe base [format %.2f [tns]]"
        foreach {cell pins} $::env(TRIALS) {
            foreach a $pins {
                foreach b $pins {
                    if {[string compare $a $b] >= 0} continue
                    set net_a [net_of $cell/$a]
                    set net_b [net_of $cell/$b]
                    eco::estimate_edited $block [list $net_a $net_b]
                    set base [tns]
                    swap $cell $a $b
                    set trial [tns]
                    swap $cell $a $b
                    puts [format "probe %s %s-%s base %.2f delta %.2f" $cell $a $b $base [expr {$trial - $base}]]
                }
            }
        }
    }
    split {
        set register {u_sched.bank[0][13]$_DFFE_PP_}
        set qnet [net_of $register/Q]
        eco::estimate_edited $block [list $qnet]
        set base [tns]
        puts "probe base [format %.2f $base]"
        lassign [[sta::sta_to_db_inst [get_cells $register]] getLocation] x y
        foreach master {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} {
            set name probe_split_$master
            odb::dbNet_create [ord::get_db_block] ${name}_n
            make_instance $name $master
            place_inst -name $name -origin [list [expr {($x + 1000) / 1000.0}] [expr {$y / 1000.0}]] \
                -orientation R0 -status PLACED
            foreach load {_44728_/A place13943/A} {
                disconnect_pin $qnet $load
                connect_pin ${name}_n $load
            }
            connect_pin $qnet $name/A
            connect_pin ${name}_n $name/Y
            eco::estimate_edited $block [list $qnet ${name}_n]
            puts [format "probe split %s delta %.2f" $master [expr {[tns] - $base}]]
            report_checks -through [get_pins place13952/A] -path_delay max -fields {cap slew} -digits 2 \
                -scenes func.slow

            # take the buffer out again
            foreach load {_44728_/A place13943/A} {
                disconnect_pin ${name}_n $load
                connect_pin $qnet $load
            }
            disconnect_pin $qnet $name/A
            disconnect_pin ${name}_n $name/Y
            delete_instance $name
            odb::dbNet_destroy [[ord::get_db_block] findNet ${name}_n]
        }
    }
    default {
        error "probe: PROBE must be nets, pairs or split"
    }
}
