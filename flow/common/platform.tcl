proc read_platform_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        read_liberty -corner $corner $::kit_lib_dir/sg13g2_stdcell_[dict get $::kit_corners $corner].lib
        foreach lib [dict get $::macro_liberty $corner] { read_liberty -corner $corner $lib }
    }
}

proc read_platform_lefs {} {
    read_lef $::platform_dir/lef/sg13g2_tech.lef
    read_lef $::platform_dir/lef/sg13g2_stdcell.lef
    foreach lef $::macro_lefs { read_lef $lef }
}

proc set_platform_rc {} {
    source $::platform_dir/setRC.tcl
}

proc set_platform_dont_use {} {
    set_dont_use $::dont_use
}

# A size from the RTL package, so that layout and RTL share one number.
proc package_parameter {name} {
    set stream [open rtl/viburnum_pkg.sv]
    set text [read $stream]
    close $stream
    if {![regexp "localparam int $name = (\\d+);" $text -> value]} { error "no parameter $name in rtl/viburnum_pkg.sv" }
    return $value
}
