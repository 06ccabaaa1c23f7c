source flow/scripts/load.tcl
read_db $out/3_scan.odb

source flow/$block/pdn.tcl
utl::teeStringBegin
pdngen
set log [utl::teeStringEnd]

# every supply reaches its pins
set open [count_open_supply_pins]
set open_grid [regexp -all -line -inline {^.*(PDN-0189|PDN-0231|PDN-0110|PDN-0232).*$} $log]
if {[llength $open_grid]} {
  puts [join $open_grid \n]
  incr open [llength $open_grid]
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/reports/power_grid_$net.rpt} message]} {
    puts "power grid $net: $message"
    incr open
  }
}
if {$open} {
  utl::error FLW 30 "the power grid leaves $open supply pins, shapes or instances unconnected"
}

write_db $out/4_pdn.odb
