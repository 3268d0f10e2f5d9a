source flow/double_column/setup.tcl
read_platform_libraries
read_db $build/$::env(FLOW_STAGE).odb

set mode $::env(FLOW_MODE)
set mode_sdc [dict get $sdc_modes $mode]
set report $::env(FLOW_STAGE).$mode
if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
    set mode_sdc $::env(FLOW_SDC)
    append report .[file rootname [file tail $mode_sdc]]
}
watch_queries
read_sdc $mode_sdc
check_queries $mode_sdc
set_platform_rc
estimate_parasitics -placement

check_constraints $report {bias*}
check_supplies {VDD VSS VDDA VSSA}
check_macros $::env(FLOW_STAGE)
check_summary
