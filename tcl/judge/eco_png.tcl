# Placement picture with ECO cells marked
#
# openroad -exit -no_splash eco_png.tcl, with ECO_PNG_ODB (the result's
# database), ECO_PNG_CHANGES (its change list) and ECO_PNG_OUT (the PNG)
# set. The block is drawn pale (macros grey, flip-flops
# blue, logic green), the cells that the list adds in magenta and the cells
# that it swaps or resizes in orange, each at least three pixels wide so that
# a single cell shows.

read_db $::env(ECO_PNG_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width 600
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

# Collect the list's new and changed cells
set added {}
set changed {}
set channel [open $::env(ECO_PNG_CHANGES)]
while {[gets $channel line] >= 0} {
    if {[regexp {^make_instance\s+(\S+)} $line -> name]} {
        dict set added [string trim $name "{}"] 1
    } elseif {[regexp {^replace_cell\s+(\{[^\}]*\}|\S+)} $line -> name]} {
        dict set changed [string trim $name "{}"] 1
    }
}
close $channel
puts "eco picture: [dict size $added] added and [dict size $changed] swapped or resized cells in the list"

# Start from a white die
set image [lrepeat $height [string repeat [binary format c3 {-1 -1 -1}] $width]]

proc pixel {rgb} {
    binary format c3 [lmap value $rgb { expr {$value > 127 ? $value - 256 : $value} }]
}

proc paint {box rgb least} {
    global image die scale height
    set x0 [expr {int(([$box xMin] - [$die xMin]) * $scale)}]
    set x1 [expr {max($x0 + $least - 1, int(([$box xMax] - [$die xMin]) * $scale) - 1)}]
    set y0 [expr {$height - 1 - int(([$box yMax] - [$die yMin]) * $scale)}]
    set y1 [expr {max($y0 + $least - 1, $height - 1 - int(([$box yMin] - [$die yMin]) * $scale))}]
    set x1 [expr {min($x1, [string length [lindex $image 0]] / 3 - 1)}]
    set span [string repeat [pixel $rgb] [expr {$x1 - $x0 + 1}]]
    for {set y [expr {max(0, $y0)}]} {$y <= min($height - 1, $y1)} {incr y} {
        lset image $y [string replace [lindex $image $y] [expr {3 * $x0}] [expr {3 * $x1 + 2}] $span]
    }
}

# Draw the block pale, then the ECO cells on top
set marked {}
set found_added 0
set found_changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    # A cell that the list adds and then resizes counts in both sets
    if {[dict exists $added $name]} {
        lappend marked $inst {220 0 200}
        incr found_added
        if {[dict exists $changed $name]} {
            incr found_changed
        }
        continue
    }
    if {[dict exists $changed $name]} {
        lappend marked $inst {255 140 0}
        incr found_changed
        continue
    }
    if {[$master isBlock]} {
        set rgb {170 170 170}
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
        continue
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master_name]} {
        set rgb {175 190 235}
    } else {
        set rgb {185 225 190}
    }
    paint [$inst getBBox] $rgb 1
}
foreach {inst rgb} $marked {
    paint [$inst getBBox] $rgb 3
}

# Every listed cell must be in the database
if {$found_added != [dict size $added] || $found_changed != [dict size $changed]} {
    error "eco picture: the database has $found_added of [dict size $added] added and $found_changed of [dict size $changed] changed cells of the list"
}

# Write a PNG: unfiltered rows, one deflated IDAT chunk
proc chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set rows ""
foreach row $image { append rows \x00 $row }
set channel [open $::env(ECO_PNG_OUT) wb]
puts -nonewline $channel [binary format c8 {-119 80 78 71 13 10 26 10}]
puts -nonewline $channel [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $channel [chunk IDAT [zlib compress $rows 9]]
puts -nonewline $channel [chunk IEND ""]
close $channel
puts "eco picture: wrote $::env(ECO_PNG_OUT), $width x $height"
