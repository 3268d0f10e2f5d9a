lassign $argv rtl_file out_dir
file mkdir $out_dir

# SIZES
set rows 16
set pixel_width 78.24
set pixel_height 52.92
set width [expr {2 * $pixel_width}]
set height [expr {$rows * $pixel_height}]
set bump 20.0

# PORTS FROM THE RTL
set ports {}
set source [open $rtl_file]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(input|output|inout)\s+logic\s*(\[(\d+):0\])?\s*(\w+)} $line -> direction - msb name]} {
    if {$msb eq ""} { set msb -1 }
    lappend ports [list $name $direction $msb]
  }
}
close $source

proc bits {name msb} {
  if {$msb < 0} { return [list $name] }
  set names {}
  for {set i 0} {$i <= $msb} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

# LEF
set lef [open $out_dir/double_column.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO double_column\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN double_column 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]

proc pin_shape {lef name direction layer x y w h} {
  set use [expr {$direction eq "inout" ? "ANALOG" : "SIGNAL"}]
  puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE $use ;"
  puts $lef [format "    PORT\n      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;\n    END\n  END %s" \
    $layer $x $y [expr {$x + $w}] [expr {$y + $h}] $name]
}

# Signal pins sit on Metal4 along the bottom edge in the partition's order, the
# biases on the top edge.
set bottom {
  scan_in config_in config_shift config_rst_n config_out test_pulse scan_en
  tot_enable shutter_sync all_done rst_n clk column_done hit_ready hit_valid
  hit_pixel[4] hit_pixel[3] hit_pixel[2] hit_pixel[1] hit_pixel[0]
  hit_toa[7] hit_toa[6] hit_toa[5] hit_toa[4] hit_toa[3] hit_toa[2] hit_toa[1] hit_toa[0]
  hit_tot[3] hit_tot[2] hit_tot[1] hit_tot[0] scan_out
}
set directions {}
foreach port $ports {
  lassign $port name direction msb
  foreach bit [bits $name $msb] { dict set directions $bit $direction }
}
foreach name [dict keys $directions] {
  if {$name ni $bottom && ![string match bias* $name]} { error "placeholder: no place for pin $name" }
}
set pitch 2.88
set x [expr {round(($width / 2 - ([llength $bottom] - 1) * $pitch / 2) / 0.48) * 0.48}]
foreach name $bottom {
  pin_shape $lef $name [dict get $directions $name] Metal4 [expr {$x - 0.13}] 0.0 0.26 0.52
  set x [expr {$x + $pitch}]
}
set x [expr {round(($width / 2 - $pitch) / 0.48) * 0.48}]
foreach name {bias[2] bias[1] bias[0]} {
  pin_shape $lef $name [dict get $directions $name] Metal4 [expr {$x - 0.13}] [expr {$height - 0.52}] 0.26 0.52
  set x [expr {$x + $pitch}]
}

# Supply stripes on TopMetal1 along the length: front-end supply over the
# front ends at both outer edges, digital supply in the middle.
set stripes [list VDDA 2.0 VSSA 14.0 VSS 69.24 VDD 81.24 VSSA [expr {$width - 18.0}] VDDA [expr {$width - 6.0}]]
set stripe_width 4.0
foreach net {VDD VSS VDDA VSSA} {
  set use [expr {[string match VSS* $net] ? "GROUND" : "POWER"}]
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;"
  foreach {name left} $stripes {
    if {$name ne $net} continue
    puts $lef [format "    PORT\n      LAYER TopMetal1 ;\n        RECT %.3f 0.000 %.3f %.3f ;\n    END" \
      $left [expr {$left + $stripe_width}] $height]
  }
  puts $lef "  END $net"
}

# The partition routes up to Metal5. TopMetal2 holds one sensor bump at the
# centre of every pixel.
puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.600 %.3f %.3f ;" $layer $width [expr {$height - 0.6}]]
}
puts $lef "    LAYER TopMetal2 ;"
foreach centre_x [list [expr {$pixel_width / 2}] [expr {$width - $pixel_width / 2}]] {
  for {set row 0} {$row < $rows} {incr row} {
    set centre_y [expr {($row + 0.5) * $pixel_height}]
    puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {$centre_x - $bump / 2}] [expr {$centre_y - $bump / 2}] \
      [expr {$centre_x + $bump / 2}] [expr {$centre_y + $bump / 2}]]
  }
}
puts $lef "  END\nEND double_column\n\nEND LIBRARY"
close $lef

# LIBERTY
# Outputs leave the column register behind the partition's own clock tree,
# inputs are captured behind it: about 0.8 ns of insertion in both at the slow
# corner, scaled for the other two.
foreach {corner scale voltage temperature} {slow 1.0 1.08 125 typ 0.7 1.20 25 fast 0.5 1.32 -40} {
  set clock_to_output [expr {1.2 * $scale}]
  set setup [expr {0.3 * $scale}]
  set hold [expr {0.3 * $scale}]
  set insertion [expr {0.8 * $scale}]
  set lib [open $out_dir/double_column_$corner.lib w]
  puts $lib "library (double_column_$corner) {
    delay_model : table_lookup;
    time_unit : \"1ns\";
    voltage_unit : \"1V\";
    current_unit : \"1mA\";
    capacitive_load_unit (1, pf);
    pulling_resistance_unit : \"1kohm\";
    leakage_power_unit : \"1nW\";
    nom_process : 1;
    nom_voltage : $voltage;
    nom_temperature : $temperature;
    default_max_transition : 1.0;
    operating_conditions ($corner) { process : 1; voltage : $voltage; temperature : $temperature; }
    default_operating_conditions : $corner;"
  foreach port $ports {
    lassign $port name direction msb
    if {$msb >= 0} {
      puts $lib "  type (${name}_bus) { base_type : array; data_type : bit; bit_width : [expr {$msb + 1}]; bit_from : $msb; bit_to : 0; downto : true; }"
    }
  }
  puts $lib "  cell (double_column) {\n    area : [format %.3f [expr {$width * $height}]];\n    dont_touch : true;\n    dont_use : true;"
  puts $lib "    pg_pin (VDD) { pg_type : primary_power; voltage_name : VDD; }"
  puts $lib "    pg_pin (VSS) { pg_type : primary_ground; voltage_name : VSS; }"
  foreach port $ports {
    lassign $port name direction msb
    set body "direction : $direction;"
    switch -glob -- $direction,$name {
      input,clk {
        append body " clock : true; capacitance : 0.010;"
        foreach path {min_clock_tree_path max_clock_tree_path} {
          append body " timing () { timing_type : $path; timing_sense : positive_unate;\
            cell_rise (scalar) { values (\"$insertion\"); } cell_fall (scalar) { values (\"$insertion\"); } }"
        }
      }
      input,rst_n - input,config_rst_n {
        append body " capacitance : 0.005;\
          timing () { related_pin : \"clk\"; timing_type : recovery_rising; rise_constraint (scalar) { values (\"$setup\"); } }\
          timing () { related_pin : \"clk\"; timing_type : removal_rising; rise_constraint (scalar) { values (\"$hold\"); } }"
      }
      input,test_pulse - input,scan_en - input,scan_in - input,bias {
        append body " capacitance : 0.020;"
      }
      input,* {
        append body " capacitance : 0.005;\
          timing () { related_pin : \"clk\"; timing_type : setup_rising;\
            rise_constraint (scalar) { values (\"$setup\"); } fall_constraint (scalar) { values (\"$setup\"); } }\
          timing () { related_pin : \"clk\"; timing_type : hold_rising;\
            rise_constraint (scalar) { values (\"$hold\"); } fall_constraint (scalar) { values (\"$hold\"); } }"
      }
      output,* {
        append body " max_capacitance : 0.3;\
          timing () { related_pin : \"clk\"; timing_type : rising_edge;\
            cell_rise (scalar) { values (\"$clock_to_output\"); } cell_fall (scalar) { values (\"$clock_to_output\"); }\
            rise_transition (scalar) { values (\"0.15\"); } fall_transition (scalar) { values (\"0.15\"); } }"
      }
      inout,* {
        append body " capacitance : 0.050;"
      }
    }
    if {$msb >= 0} {
      puts $lib "    bus ($name) { bus_type : ${name}_bus; $body }"
    } else {
      puts $lib "    pin ($name) { $body }"
    }
  }
  puts $lib "  }\n}"
  close $lib
}
