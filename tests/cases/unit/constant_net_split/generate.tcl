# Layout of the select port cases

# Write into the folder that the caller names, or beside this script.
if {![info exists folder]} {
    set folder [file dirname [file normalize [info script]]]
}
set design [file tail $folder]
set row_height 0.270
set site_width 0.054
set columns 8
set rows 6
set pitch_x 5.4
set first_x 4.32
set register_width 1.08
set gate_width 0.324
set top_row 147

# The four gates nearest the port are dont-touch, so their A1 pins stay on
# sel whatever the plan does.
set held {g_m16 g_m17 g_m24 g_m25}

proc tsv_line {args} {
    return [join $args "\t"]
}

proc place {row} {
    return [format %.3f [expr {$row * $::row_height}]]
}

proc orient {row} {
    return [expr {$row % 2 ? "FS" : "N"}]
}

proc write_lines {path lines} {
    set file [open $path w]
    puts $file [join $lines \n]
    close $file
}

# place a register and its AO21 on every 28th row from row 2
set units [expr {$columns * $rows}]
set cells [list [tsv_line #elster-eco-snapshot 1 cells] [tsv_line instance master x y orient status dont_touch kind]]
set occupied {}
set instances {}
set nets {}
for {set r 0} {$r < $rows} {incr r} {
    set row [expr {2 + 28 * $r}]
    for {set c 0} {$c < $columns} {incr c} {
        set index [expr {$r * $columns + $c}]
        set previous [expr {($index + $units - 1) % $units}]
        set x [expr {$first_x + $c * $pitch_x}]
        set gate_x [expr {$x + $register_width}]
        lappend instances "  DFFHQNx1_ASAP7_75t_SL ff_m$index (.CLK(clk), .D(n_m$index), .QN(q_m$index));"
        lappend instances "  AO21x1_ASAP7_75t_R g_m$index (.A1(sel), .A2(q_m$previous), .B(q_m$index), .Y(n_m$index));"
        lappend nets q_m$index n_m$index
        lappend cells [tsv_line ff_m$index DFFHQNx1_ASAP7_75t_SL [format %.3f $x] [place $row] N PLACED 0 sequential]
        lappend cells [tsv_line g_m$index AO21x1_ASAP7_75t_R [format %.3f $gate_x] [place $row] N PLACED \
            [expr {"g_m$index" in $held}] logic]
        dict lappend occupied $row [list $x [expr {$gate_x + $gate_width}]]
    }
}
write_lines [file join $folder cells.tsv] $cells

# write the netlist
write_lines [file join $folder design.v] [list \
    "// Written by constant_net_split/generate.tcl: the input port sel on the A1 inputs of $units AO21 gates" \
    "module $design (clk, sel);" \
    "  input clk;" \
    "  input sel;" \
    "  wire [join $nets {, }];" \
    "" \
    {*}$instances \
    endmodule]

# free the rest of every occupied row
set width [expr {$first_x + ($columns - 1) * $pitch_x + $register_width + $gate_width + 3.24}]
set sites [list [tsv_line #elster-eco-snapshot 1 sites] [tsv_line row y height orient site site_width x_lo x_hi]]
foreach row [lsort -integer [dict keys $occupied]] {
    set start 0.0
    set intervals {}
    foreach box [lsort -real -index 0 [dict get $occupied $row]] {
        lassign $box lo hi
        if {$lo > $start + 0.001} {
            lappend intervals [list $start $lo]
        }
        set start $hi
    }
    lappend intervals [list $start $width]
    foreach interval $intervals {
        lassign $interval lo hi
        lappend sites [tsv_line ROW_$row [place $row] [format %.3f $row_height] [orient $row] asap7sc7p5t \
            $site_width [format %.3f $lo] [format %.3f $hi]]
    }
}
write_lines [file join $folder sites.tsv] $sites

# cover the block with gcells of the common size and use
set gcells [list [tsv_line #elster-eco-snapshot 1 gcells] [tsv_line col row x_lo y_lo x_hi y_hi \
    cap.M1 used.M1 cap.M2 used.M2 cap.M3 used.M3 cap.M4 used.M4 cap.M5 used.M5 cap.M6 used.M6 cap.M7 used.M7]]
set gcell_rows [expr {int(ceil(($top_row + 1) * $row_height / 2.16))}]
set gcell_columns [expr {int(ceil($width / 10.8))}]
for {set r 0} {$r < $gcell_rows} {incr r} {
    for {set c 0} {$c < $gcell_columns} {incr c} {
        lappend gcells [tsv_line $c $r [format %.1f [expr {$c * 10.8}]] [format %.2f [expr {$r * 2.16}]] \
            [format %.1f [expr {($c + 1) * 10.8}]] [format %.2f [expr {($r + 1) * 2.16}]] \
            300 40 60 12 300 40 45 8 225 20 33 4 168 10]
    }
}
write_lines [file join $folder gcells.tsv] $gcells
