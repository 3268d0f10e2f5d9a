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

# An asynchronous input that a set_max_delay bounds from its port, such as test_pulse, takes no input
# delay, which would start its bound at the clock. It is left out of check_setup's findings with the
# analog ports.
set exempt {bias*}
foreach name $::bounded_sources {
    if {[llength [get_ports -quiet $name]]} { lappend exempt $name }
}
check_constraints $report $exempt
check_supplies {VDD VSS VDDA VSSA}
check_macros $::env(FLOW_STAGE)
check_summary
