# Trial timing at a flow stage, both corners, from the flow's own estimate
#
# MEMCTL_STAGE is 3_place (ideal clocks, placement parasitics), 4_cts or
# 5_1_grt (the default, global-route parasitics).

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(MEMCTL_RESULTS)
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
            read_liberty -corner $corner $lib
        }
    }
    foreach lib [glob $platform/lib/NLDM/fakeram7_*.lib] { read_liberty -corner $corner $lib }
}
set stage [expr {[info exists ::env(MEMCTL_STAGE)] ? $::env(MEMCTL_STAGE) : "5_1_grt"}]
read_db $results/$stage.odb
read_sdc $results/$stage.sdc
source $platform/setRC.tcl
if {$stage eq "3_place"} {
    estimate_parasitics -placement
} elseif {$stage eq "4_cts"} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}

# Report each corner
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        puts [format "%s %s %s wns %.1f tns %.1f" $stage $corner $check [expr {min(0, $wns)}] $tns]
    }
}
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_design_area
