foreach net {VDD VSS VDDA VSSA} {
    if {[[ord::get_db_block] findNet $net] eq "NULL"} continue
    if {[catch {analyze_power_grid -net $net -fed_at_ports -corner [lindex $::corners 0] \
            -voltage_file $::build/reports/route.ir.$net.csv} message]} {
        puts "IR $net not estimated: $message"
    }
}
