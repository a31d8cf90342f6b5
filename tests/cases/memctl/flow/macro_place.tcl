# SRAM placement along the bottom and top core edges

# Each macro has its pins on its left edge (M4), so it is placed in R0 with a
# channel of MEMCTL_SRAM_CHANNEL um on its left. The channel holds the buffers
# of its pins and opens into the logic beside the row. MEMCTL_SRAM_ROWS names
# the rows in use (bottom, top).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(MEMCTL_SRAM_CHANNEL) * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set track [expr {round(0.048 * $dbu)}]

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
    set x [expr {(($next($row) + $channel + $site_width - 1) / $site_width) * $site_width}]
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
