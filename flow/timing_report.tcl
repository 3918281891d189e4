# Stage timing report

proc report_stage_timing {reports label} {
    file mkdir $reports
    set summary [open $reports/timing.rpt w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set setup_wns [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
        set hold_wns [expr {[sta::worst_slack_scene $scene min] * 1e9}]
        set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
        set line [format "%s: %-5s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f ns" \
            $label $corner $setup_wns $setup_tns $hold_wns $hold_tns]
        puts $line
        puts $summary $line
    }
    close $summary

    # Write the worst paths, setup at the slow corner and hold at the fast one
    report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end -digits 3 > $reports/setup_paths.rpt
    report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 3 >> $reports/setup_paths.rpt
    report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format end -digits 3 > $reports/hold_paths.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 3 >> $reports/hold_paths.rpt
    if {"shift_fast" in [lmap scene [sta::scenes] { $scene name }]} {
        report_checks -path_delay min -scenes shift_fast -group_path_count 20 -sort_by_slack -format end -digits 3 \
            > $reports/shift_hold_paths.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
}
