# Start parasitics, extracted as the judge extracts them

read_db $::env(START_ODB)

# Set the cut resistances that the judge uses, because the ASAP7 technology
# LEF gives none
foreach {name ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer ne "NULL"} { $layer setResistance $ohms }
}

# Extract with the platform's one rules set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(START_SPEF).raw

# Mark names as flat where they hold a slash, as the judge does
set channel [open $::env(START_SPEF).raw]
set text [read $channel]
close $channel
set head_end [string first "*D_NET" $text]
if {$head_end < 0 || [string first "*C_UNIT 1 PF" $text] < 0} {
    error "start: extraction found no routed net"
}
if {[regexp -line {^\*\d+ \S*[^\\\s]/} [string range $text 0 $head_end]]} {
    regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text
}
set channel [open $::env(START_SPEF) w]
puts -nonewline $channel $text
close $channel
file delete $::env(START_SPEF).raw
