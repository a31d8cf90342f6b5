# Parasitic extraction

# Cut resistance in ohms for every cut layer. The ASAP7 technology LEF gives
# none, so the values come from the rc file, as the judge takes them. A cut
# layer that the rc file leaves out takes the value of the nearest cut below
# it, and the lowest cut keeps the database's value.
proc eco::cut_resistances {block} {
    set channel [open [dict get $block rc] r]
    set text [read $channel]
    close $channel

    # read the rc file's via lines
    set stated {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^set_layer_rc\s.*-via\s+(\S+)\s.*-resistance\s+(\S+)} $line -> layer value]
                && [string is double -strict $value]} {
            dict set stated $layer [expr {$value * [eco::resistance_unit_ohms]}]
        }
    }

    set ohms {}
    set below ""
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "CUT"} {
            continue
        }
        set name [$layer getName]
        if {[dict exists $stated $name]} {
            set value [dict get $stated $name]
        } elseif {$below ne ""} {
            set value $below
        } else {
            set value [$layer getResistance]
        }
        dict set ohms $name $value
        set below $value
    }
    return $ohms
}

# Ohms in one resistance unit of the loaded Liberty (kohm for ASAP7)
proc eco::resistance_unit_ohms {} {
    set scale [sta::unit_scale resistance]
    if {![string is double -strict $scale] || $scale <= 0} {
        error "elster-eco: extract: the timer gives no resistance unit"
    }
    return $scale
}

# Extract one corner's rules into FILE
proc eco::extract_rules {rules file} {
    set raw $file.raw
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $raw

    set channel [open $raw r]
    set text [read $channel]
    close $channel
    file delete $raw
    set head_end [string first "*D_NET" $text]
    if {$head_end < 0 || [string first "*C_UNIT 1 PF" $text] < 0} {
        error "elster-eco: extract: $rules found no routed net"
    }

    # Mark the names as flat. A slash inside a flat name would otherwise be
    # read as a hierarchy divider, so the divider becomes a bar, as the judge
    # writes it.
    if {[regexp -line {^\*\d+ \S*[^\\\s]/} [string range $text 0 $head_end]]} {
        regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text
    }

    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

proc eco::extract {block dir} {
    file mkdir $dir

    # set cut resistances
    set tech [ord::get_db_tech]
    dict for {name ohms} [eco::cut_resistances $block] {
        [$tech findLayer $name] setResistance $ohms
    }

    # extract each rules file once
    set files {}
    set done {}
    foreach corner [dict get $block corners] {
        set rules [dict get $block extract $corner rules]
        set file [file join $dir $corner.spef]
        if {[dict exists $done $rules]} {
            file copy -force [dict get $done $rules] $file
        } else {
            eco::extract_rules $rules $file
            dict set done $rules $file
        }
        dict set files $corner $file
    }
    return $files
}
