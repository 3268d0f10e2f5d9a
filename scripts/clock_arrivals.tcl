set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARIES
# One corner a session, so that no arrival mixes the corners.
foreach lef [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
        $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef {*}$::env(CLOCK_LEFS)] {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }

# LAYOUT
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# ARRIVALS
# Late arrival and slew of the rising edge at every register clock pin, macros' pins included. A
# macro with two clocks is listed under each, so only the pins that the clock reaches are kept.
set out [open $::env(CLOCK_OUT) w]
foreach clock {clk_core clk_ro spi_sclk} {
    report_clock_latency -clock $clock -include_internal_latency
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$clock ni [get_full_name [get_property $pin clocks]]} continue
        set master [get_property [get_cells -of_objects $pin] ref_name]
        puts $out [join [list $clock [get_full_name $pin] $master \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]] \t]
    }
}

# SRAM ADDRESS SLEWS
foreach pin [get_pins -of_objects [get_cells *u_sram]] {
    if {![string match {?_ADDR*} [get_property $pin lib_pin_name]]} continue
    puts $out [join [list address [get_full_name $pin] - - [get_property $pin slew_max_rise]] \t]
}

# A register's clock pin for one of its pins. An SRAM pin belongs to the clock of its port.
proc clock_pin_of {pin} {
    set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    if {[llength $clock_pins] < 2} { return $clock_pins }
    set port [string index [get_property $pin lib_pin_name] 0]
    foreach clock_pin $clock_pins {
        if {[string index [get_property $clock_pin lib_pin_name] 0] eq $port} { return $clock_pin }
    }
}

# MACROS AND THEIR FLOPS
# Registers that launch into each macro port's inputs or capture from its outputs, through enabled
# arcs only, so that the scan paths held off by the mode's case analysis are left out. Then the worst
# hold slack into the port's inputs and out of its clock pin.
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master ni {double_column RM_IHPSG13_2P_256x32_c2_bm_bist}} continue
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        set port [string index [get_property $clock_pin lib_pin_name] 0]
        set inputs {}
        set outputs {}
        foreach pin [get_pins -of_objects $cell] {
            set name [get_property $pin lib_pin_name]
            if {$pin eq $clock_pin || ($master ne "double_column" && [string index $name 0] ne $port)} continue
            switch [get_property $pin direction] {
                input { lappend inputs $pin }
                output { lappend outputs $pin }
            }
        }
        set clocks [get_full_name [get_property $clock_pin clocks]]
        set partners {}
        foreach start [get_fanin -to $inputs -flat -startpoints_only -trace_arcs enabled] {
            if {[get_property $start is_register_clock]} { dict set partners $start launch }
        }
        foreach end [get_fanout -from $outputs -flat -endpoints_only -trace_arcs enabled] {
            if {[get_property $end is_port]} continue
            foreach flop [clock_pin_of $end] {
                set launches [expr {[dict exists $partners $flop] && [dict get $partners $flop] ne "capture"}]
                dict set partners $flop [expr {$launches ? "both" : "capture"}]
            }
        }
        dict for {flop kind} $partners {
            if {$flop eq $clock_pin || [lsort [get_full_name [get_property $flop clocks]]] ne [lsort $clocks]} continue
            puts $out [join [list partner [get_full_name $clock_pin] [get_full_name $flop] $kind -] \t]
        }

        # Each search frees the paths of the one before, so a slack is read before the next.
        foreach kind {hold_in hold_out} {
            if {$kind eq "hold_in"} {
                set paths [find_timing_paths -path_delay min -to $inputs]
            } else {
                set paths [find_timing_paths -path_delay min -from $clock_pin]
            }
            set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
            puts $out [join [list $kind [get_full_name $clock_pin] $master $slack -] \t]
        }
    }
}

# CLOCK NETWORK
# Cells that drive a clock net, and the loads of each such net.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$driver eq ""} continue
    set pin [get_pins -quiet [$driver getName]]
    set clocks [expr {[llength $pin] ? [get_full_name [get_property $pin clocks]] : "-"}]
    puts $out [join [list tree [$net getName] [[[$driver getInst] getMaster] getName] $loads [join $clocks ,]] \t]
}
close $out
