set kit_libs [lassign $argv out_dir]
file mkdir $out_dir

# The kit's views give sg13g2_IOPadAnalog an arc from pad to pad of 1000 ns,
# which synthesis rejects. Its pins carry no timed signal, so this view keeps
# the pins and leaves the arc out.
set lib [open $out_dir/sg13g2_IOPadAnalog.lib w]
puts $lib {library (sg13g2_io_analog) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_voltage : 1.08;
  nom_temperature : 125;
  cell (sg13g2_IOPadAnalog) {
    area : 14400;
    dont_touch : true;
    dont_use : true;
    pad_cell : true;
    pin (pad) { direction : inout; is_pad : true; capacitance : 0.5; }
    pin (padres) { direction : inout; capacitance : 0.015; }
  }
}}
close $lib

# KIT PAD LIBRARIES
# Each corner's pad library is copied without its analog pad, so that no
# cell is defined twice where both are read.
foreach kit_lib $kit_libs {
    set stream [open $kit_lib]
    set text [read $stream]
    close $stream
    if {![regexp -indices {\n[ \t]*cell[ \t]*\([ \t]*"?sg13g2_IOPadAnalog"?[ \t]*\)[ \t]*\{} $text found]} {
        error "analog pad view: no sg13g2_IOPadAnalog in $kit_lib"
    }
    lassign $found start at
    set depth 1
    while {$depth > 0} {
        incr at
        if {$at >= [string length $text]} { error "analog pad view: unbalanced cell in $kit_lib" }
        switch -- [string index $text $at] {
            "\{" { incr depth }
            "\}" { incr depth -1 }
        }
    }
    set copy [file join $out_dir [file rootname [file tail $kit_lib]]_no_analog.lib]
    set stream [open $copy w]
    puts -nonewline $stream [string range $text 0 $start-1][string range $text $at+1 end]
    close $stream
}
