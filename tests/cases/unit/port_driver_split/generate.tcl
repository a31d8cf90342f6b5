# Layout of the port_driver_split case, the same as that of constant_net_split

set folder [file dirname [file normalize [info script]]]
source [file join [file dirname $folder] constant_net_split generate.tcl]
