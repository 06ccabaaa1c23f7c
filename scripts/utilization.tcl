set block_name $::env(BLOCK)
source flow/scripts/kit.tcl
source flow/$block_name/setup.tcl
set database build/$block_name/final.odb
if {[info exists ::env(DB)] && $::env(DB) ne ""} {
  set database $::env(DB)
}

# pass band around the target; UTIL_BAND=off only reports
set tolerance 0.02
set band [list [expr {$utilization_target - $tolerance}] [expr {$utilization_target + $tolerance}]]
if {[info exists ::env(UTIL_BAND)] && $::env(UTIL_BAND) ne ""} {
  set band $::env(UTIL_BAND)
}

proc fail {message} {
  puts "UTIL FAIL: $message"
  exit 1
}

if {![file readable $database]} {
  fail "$database is missing"
}
read_db $database
set block [ord::get_db_block]
if {$block == "NULL"} {
  fail "$database holds no design"
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
  fail "$database has no core area"
}

# keep-out: a placement blockage at the core's north-east corner
set keepout_area 0.0
if {[info exists keepout_size]} {
  set margin [ord::microns_to_dbu 1.0]
  set found {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || abs([$box xMax] - [$core xMax]) > $margin || abs([$box yMax] - [$core yMax]) > $margin} {
      continue
    }
    if {abs([um [$box getDX]] - $keepout_size) > 1.0 || abs([um [$box getDY]] - $keepout_size) > 1.0} {
      continue
    }
    lappend found $box
  }
  if {[llength $found] != 1} {
    fail [format "expected one %.0f x %.0f um placement blockage at the core's north-east corner, found %d" \
      $keepout_size $keepout_size [llength $found]]
  }
  set box [lindex $found 0]
  set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  set keepout_area [expr {[um $width] * [um $height]}]
}

# standard cells without filler and decap; macros and partitions whole
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* [$master getName]] ||
        [string match sg13g2_decap_* [$master getName]]} {
      incr fillers
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cells == 0} {
  fail "$database holds no standard cells"
}

set free_area [expr {$core_area - $keepout_area}]
set utilization [expr {($cell_area + $macro_area) / $free_area}]
puts [format "database        %s" $database]
puts [format "standard cells  %8d  %12.0f um2 (%d filler and decap cells left out)" $cells $cell_area $fillers]
puts [format "macros          %8d  %12.0f um2" $macros $macro_area]
puts [format "core                      %12.0f um2 (%.2f x %.2f um)" $core_area [um [$core dx]] [um [$core dy]]]
puts [format "keep-out                  %12.0f um2" $keepout_area]
puts [format "core less keep-out        %12.0f um2" $free_area]
puts [format "utilization     %.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]

if {$band eq "off"} {
  puts "UTIL REPORT: $block_name [format %.1f%% [expr {100 * $utilization}]], band not checked"
  exit 0
}
lassign $band low high
if {$utilization < $low || $utilization > $high} {
  fail [format "%s utilization %.1f%% is outside %.1f%% to %.1f%%" $block_name [expr {100 * $utilization}] \
    [expr {100 * $low}] [expr {100 * $high}]]
}
puts [format "UTIL PASS: %s utilization %.1f%% within %.1f%% to %.1f%%" $block_name [expr {100 * $utilization}] \
  [expr {100 * $low}] [expr {100 * $high}]]
