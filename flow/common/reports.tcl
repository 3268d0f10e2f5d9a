proc report_stage {name} {
    set folder $::build/reports
    file mkdir $folder

    set slow [lindex $::corners 0]
    set fast [lindex $::corners end]
    set setup_wns [sta::format_time [sta::worst_slack_cmd max] 3]
    set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
    set hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]
    puts "STAGE $name setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns"

    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 -scene $slow > $folder/$name.setup.rpt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 -scene $fast > $folder/$name.hold.rpt
    report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -scene $slow > $folder/$name.setup_ends.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/$name.limits.rpt
    report_design_area > $folder/$name.area.rpt
    report_cell_usage > $folder/$name.cells.rpt
}
