# Trial timing at global route, both corners, from the flow's own estimate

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
read_db $results/5_1_grt.odb
read_sdc $results/5_1_grt.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -global_routing

# Report each corner
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        puts [format "grt %s %s wns %.1f tns %.1f" $corner $check [expr {min(0, $wns)}] $tns]
    }
}
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_design_area
