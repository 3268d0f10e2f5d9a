proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    write_verilog $::build/$name.v
    puts "STAGE $name saved"
}

proc load_stage {name} {
    read_platform_libraries
    read_db $::build/$name.odb
    read_sdc $::sdc
    set_platform_rc
    set_platform_dont_use
}

# Tool-specific additions at fixed points of a stage live in the folder that FLOW_HOOKS names.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} return
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $file]} {
        puts "HOOK $name"
        uplevel #0 [list source $file]
    }
}
