# Layout of the electrical_cluster case

set folder [file dirname [file normalize [info script]]]
set design electrical_cluster

# Write another case's copy when given its folder and design name
if {$argc == 2} {
    lassign $argv folder design
}
set row_height 0.270
set site_width 0.054
set columns 8
set rows 6
set pitch_x 5.4
set first_x 4.32
set register_width 1.08
set driver_row 72
set top_row 147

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

# place the source and driver at the left edge
set cells [list [tsv_line #elster-eco-snapshot 1 cells] [tsv_line instance master x y orient status dont_touch kind]]
lappend cells [tsv_line ff_src DFFHQNx1_ASAP7_75t_SL 0.000 [place $driver_row] N PLACED 0 sequential]
lappend cells [tsv_line u_drv BUFx4f_ASAP7_75t_R 1.080 [place $driver_row] N PLACED 0 logic]
set occupied [dict create $driver_row {{0.0 1.512}}]

# place the registers on every 28th row from row 2, so that all are N rows
set instances {}
set outputs {}
for {set r 0} {$r < $rows} {incr r} {
    set row [expr {2 + 28 * $r}]
    for {set c 0} {$c < $columns} {incr c} {
        set index [expr {$r * $columns + $c}]
        set x [format %.3f [expr {$first_x + $c * $pitch_x}]]
        lappend instances "  DFFHQNx1_ASAP7_75t_SL ff_k$index (.CLK(clk), .D(n_big), .QN(q_k$index));"
        lappend outputs q_k$index
        lappend cells [tsv_line ff_k$index DFFHQNx1_ASAP7_75t_SL $x [place $row] N PLACED 0 sequential]
        dict lappend occupied $row [list $x [expr {$x + $register_width}]]
    }
}
write_lines [file join $folder cells.tsv] $cells

# write the netlist
write_lines [file join $folder design.v] [list \
    "// Written by generate.tcl: one BUFx4f driving 48 register inputs over 40 x 40 um" \
    "module $design (clk, d_in);" \
    "  input clk;" \
    "  input d_in;" \
    "  wire q_src, n_big;" \
    "  wire [join $outputs {, }];" \
    "" \
    "  DFFHQNx1_ASAP7_75t_SL ff_src (.CLK(clk), .D(d_in), .QN(q_src));" \
    "  BUFx4f_ASAP7_75t_R u_drv (.A(q_src), .Y(n_big));" \
    {*}$instances \
    endmodule]

# free the rest of every occupied row
set width [expr {$first_x + ($columns - 1) * $pitch_x + $register_width + 3.24}]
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
