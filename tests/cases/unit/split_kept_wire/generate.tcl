# Layout of the split_kept_wire case

# Write the electrical_cluster layout under this case's name
set folder [file dirname [file normalize [info script]]]
exec tclsh [file join $folder .. electrical_cluster generate.tcl] $folder split_kept_wire
