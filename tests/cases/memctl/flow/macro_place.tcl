# SRAM placement along the bottom and top core edges

# Each macro has its pins on its left edge (M4), so it is placed in R0 with a
# channel of MEMCTL_SRAM_CHANNEL um on its left. The channel holds the buffers
# of its pins and opens into the logic beside the row. MEMCTL_SRAM_ROWS names
# the rows in use (bottom, top).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(MEMCTL_SRAM_CHANNEL) * $dbu)}]
set track [expr {round(0.048 * $dbu)}]

# Start every macro 0.51 um before a VSS strap of the platform's M5 grid
# (pitch 5.4 um, at x = 2.4 + 5.4k on this core), so that the strap pair
# crosses its M4 supply pins. A pair that meets only the macro's edge leaves
# its VDD unconnected (PSM-0069).
set strap_pitch [expr {round(5.4 * $dbu)}]
set strap_start [expr {round((2.4 - 0.51) * $dbu)}]

# Collect the macros, widest first
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [list [$master getWidth] [$master getHeight] [$inst getName] $inst]
    }
}
set macros [lsort -integer -decreasing -index 0 [lsort -index 2 $macros]]

# Place each on the shorter row
set rows $::env(MEMCTL_SRAM_ROWS)
foreach row $rows { set next($row) [$core xMin] }
foreach entry $macros {
    lassign $entry width height name inst
    set row [lindex $rows 0]
    foreach other $rows {
        if {$next($other) < $next($row)} { set row $other }
    }
    set x [expr {$strap_start + (($next($row) + $channel - $strap_start + $strap_pitch - 1) / $strap_pitch) * $strap_pitch}]
    if {$row eq "bottom"} {
        set y [$core yMin]
    } else {
        set y [expr {(([$core yMax] - $height) / $track) * $track}]
    }
    if {$x + $width > [$core xMax]} {
        error "macro_place: $name does not fit in the $row row ([expr {($x + $width) / double($dbu)}] um > [expr {[$core xMax] / double($dbu)}] um)"
    }
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set next($row) [expr {$x + $width}]
    puts "macro_place: $name at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] in the $row row"
}
