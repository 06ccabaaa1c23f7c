foreach {name value} {BLOCK joplin_fsc THREADS 4 SIGNOFF_MODE capture CORNER slow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build/$::env(BLOCK)
}
source flow/scripts/load.tcl

# the final database with its extracted parasitics, one corner a session
set database $out/final.odb
if {[info exists ::env(DB)]} {
  set database $::env(DB)
}
set spef $out/final_$corner.spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
foreach file [list $database $spef [constraints_file]] {
  if {![file exists $file]} {
    puts "SCAN_EN FAIL: $file is missing"
    exit 1
  }
}
read_db $database
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints [constraints_file]
read_spef $spef

set mode $::env(SIGNOFF_MODE)
set source [get_ports scan_en]
puts "scan_en in $mode at $corner: [file tail $database], [constraints_file]"

# worst paths each way, and every endpoint under 0 ns
set limit 100000
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -from $source -path_delay $delay -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach path $paths {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  if {[llength $rows] == 0} {
    puts "SCAN_EN FAIL: no $check path from scan_en in $mode"
    exit 1
  }
  set failing 0
  foreach row $rows {
    if {[lindex $row 0] < 0.0} {
      incr failing
    }
  }
  puts [format "SCAN_EN %s %s %s: worst %.3f ns, %d timed endpoints, %d under 0 ns" \
    $mode $corner $check [lindex $rows 0 0] [llength $rows] $failing]
  foreach row [lrange $rows 0 9] {
    puts [format "  %s %8.3f %s" $check {*}$row]
  }
}
report_checks -from $source -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
