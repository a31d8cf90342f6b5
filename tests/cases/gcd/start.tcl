# gcd start: parasitics and block file

set start $::env(GCD_START)
set case_dir $::env(GCD_CASE)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

read_db $start/6_final.odb

# Give the cut layers the platform's via resistances (kohm in setRC.tcl, ohm
# here) because the technology LEF and the extraction rules hold none.
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
        set layer [[ord::get_db_tech] findLayer $via]
        if {$layer ne "NULL"} {
            $layer setResistance [expr {$kohm * 1000.0}]
        }
    }
}
close $rc_file

# extract both corners
# The ASAP7 rules hold one model, so the slow and fast SPEF are the same.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $start/slow.spef
file copy -force $start/slow.spef $start/fast.spef

# write the block file
set lib_groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
    OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
set block [open $start/gcd.block w]
puts $block "elster-eco-block 1"
puts $block "# written by tests/cases/gcd/start.tcl"
puts $block "design gcd"
puts $block "lef \$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef \$PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef \$PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \$PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
puts $block "def 6_final.def"
puts $block "verilog 6_final.v"
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        set files {}
        foreach group $lib_groups {
            lappend files "\$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]"
        }
        puts $block "liberty $corner $vt [join $files]"
    }
}
puts $block "spef slow slow.spef"
puts $block "spef fast fast.spef"
puts $block "extract slow \$PLATFORM_DIR/rcx_patterns.rules max"
puts $block "extract fast \$PLATFORM_DIR/rcx_patterns.rules min"
puts $block "rc \$PLATFORM_DIR/setRC.tcl"
puts $block "sdc func $case_dir/func.sdc"
puts $block "sdc turbo $case_dir/turbo.sdc"
close $block
puts "gcd: wrote $start/gcd.block"
