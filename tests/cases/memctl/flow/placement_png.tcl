# Placement picture of a routed block
#
# openroad -exit -no_splash placement_png.tcl, with PLACEMENT_ODB and
# PLACEMENT_PPM set; convert the PPM to PNG afterwards. Colours: macros grey,
# flip-flops blue, buffers and inverters added by repair or the tree red,
# other logic green, taps black, fill and decap light grey.

read_db $::env(PLACEMENT_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width 600
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

# Start from a white die
set background [binary format c3 {-1 -1 -1}]
set image [lrepeat $height [string repeat $background $width]]

# Pick a colour for each instance
proc colour {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { return {150 150 150} }
    if {[regexp {^TAPCELL} $name]} { return {0 0 0} }
    if {[regexp {^(FILLER|DECAP)} $name]} { return {225 225 225} }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} { return {40 80 220} }
    if {[regexp {^(BUF|INV|HB)} $name] && ![regexp {^_} [$inst getName]]} { return {220 40 40} }
    return {40 170 70}
}

# Fill each instance's box, row by row
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [expr {int(([$box xMin] - [$die xMin]) * $scale)}]
    set x1 [expr {max($x0, int(([$box xMax] - [$die xMin]) * $scale) - 1)}]
    set y0 [expr {$height - 1 - int(([$box yMax] - [$die yMin]) * $scale)}]
    set y1 [expr {$height - 1 - int(([$box yMin] - [$die yMin]) * $scale)}]
    set pixel [binary format c3 [lmap value [colour $inst] { expr {$value > 127 ? $value - 256 : $value} }]]
    set span [string repeat $pixel [expr {$x1 - $x0 + 1}]]
    for {set y [expr {max(0, $y0)}]} {$y <= min($height - 1, $y1)} {incr y} {
        set row [lindex $image $y]
        lset image $y [string replace $row [expr {3 * $x0}] [expr {3 * $x1 + 2}] $span]
    }
}

# Write a binary PPM
set channel [open $::env(PLACEMENT_PPM) wb]
puts -nonewline $channel "P6\n$width $height\n255\n"
foreach row $image { puts -nonewline $channel $row }
close $channel
puts "placement: wrote $::env(PLACEMENT_PPM), $width x $height"
