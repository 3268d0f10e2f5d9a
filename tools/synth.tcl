proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "" && $name ni {SYNTH_BLACKBOX SYNTH_DONT_TOUCH SYNTH_DONT_USE SYNTH_KEEP_HIERARCHY SYNTH_LEF SYNTH_RC SYNTH_SDC SYNTH_SDC_DIR}} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

set_thread_count [setting SYNTH_THREADS 1]

# LIBRARIES
# The first Liberty file sets the time unit, so the kit's slow corner comes first and macros last.
foreach lib [setting SYNTH_LIBERTY] { read_liberty $lib }
foreach lef [setting SYNTH_LEF] { read_lef $lef }
if {[setting SYNTH_RC] ne ""} { flow_source [setting SYNTH_RC] }
if {[setting SYNTH_DONT_USE] ne ""} { set_dont_use [setting SYNTH_DONT_USE] }
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# Every register of the text keeps its own flop and polarity, so that the sign-off's rtl check and the
# equivalence check can pair them by name, and scan can be stitched after placement.
if {[setting SYNTH_KEEP_REGISTERS 1]} {
    set_register_policy keep
    set_keep_registers
}
set_design_rules -same_polarity

# HIERARCHY
# Modules kept here are built where they stand and written flat, with their path in the name of every
# cell, so that the floorplan can find a module's cells by name.
set flat {}
if {[setting SYNTH_KEEP_HIERARCHY] ne ""} {
    set_keep_hierarchy -in_place [setting SYNTH_KEEP_HIERARCHY]
    set flat {-flat -paths}
}

# SOURCES
set boxes {}
foreach module [setting SYNTH_BLACKBOX] { lappend boxes -blackbox $module }
read_rtl -top $top {*}$boxes [setting SYNTH_RTL]

# CONSTRAINTS
set sdc_dir {}
if {[setting SYNTH_SDC_DIR] ne ""} { set sdc_dir [list -read_dir [setting SYNTH_SDC_DIR]] }
foreach sdc [setting SYNTH_SDC] { read_sdc {*}$sdc_dir $sdc }

# Nets such as analog ones get no buffers.
foreach pattern [setting SYNTH_DONT_TOUCH] { set_dont_touch [get_nets $pattern] }

# BUILD
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

# RESULTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
report_check_types -violators > $out/limits.txt
write_register_record {*}[lrange $flat 0 0] $out/registers.tsv
write_netlist {*}$flat $out/$top.v
