# Writes the die and every pad with its bond pad from the chip's floorplan,
# for the bonding check. A pad without its bond pad, or a signal pad without
# a port, stops the run.
set out $::env(BUILD_DIR)
source flow/scripts/kit.tcl
source flow/joplin_fsc/setup.tcl
set database $out/2_floorplan.odb
if {[info exists ::env(PADS_DB)]} {
  set database $::env(PADS_DB)
}
set pads_file $out/reports/pads.tsv
if {[info exists ::env(PADS_FILE)]} {
  set pads_file $::env(PADS_FILE)
}
if {![file exists $database]} {
  puts "PADS FAIL: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# panel group: each signal's place in the flex order
set flex_index [dict create]
foreach token $panel_pads index [lsearch -all $panel_pads *] {
  if {$token ni {IOVDD IOVSS}} {
    dict set flex_index $token $index
  }
}

file mkdir [file dirname $pads_file]
set stream [open $pads_file.new w]
set die [$block getDieArea]
puts $stream [join [list die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \t]

# keep-out at the core's north-east corner, for the diagram
set core [$block getCoreArea]
set size [ord::microns_to_dbu $keepout_size]
puts $stream [join [list keepout [um [expr {[$core xMax] - $size}]] [um [expr {[$core yMax] - $size}]] \
  [um [$core xMax]] [um [$core yMax]]] \t]
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set cell [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $cell]} {
    continue
  }
  set bond [$block findInst "IO_BOND_[$inst getName]"]
  if {$bond == "NULL"} {
    puts "PADS FAIL: [$inst getName] has no bond pad"
    exit 1
  }

  # the signal is the port on the bond pad, a supply its net
  set net [[$bond findITerm pad] getNet]
  if {$net == "NULL"} {
    puts "PADS FAIL: [$bond getName] has no net"
    exit 1
  }
  set signal [$net getName]
  if {[$net getSigType] ni {POWER GROUND}} {
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      puts "PADS FAIL: [$inst getName] reaches [llength $ports] ports"
      exit 1
    }
    set signal [[lindex $ports 0] getName]
  }
  set flex -
  if {[dict exists $flex_index $signal]} {
    set flex [dict get $flex_index $signal]
  }

  set box [$inst getBBox]
  set pad_box [$bond getBBox]
  set bond_x [um [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]]
  set bond_y [um [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]]
  puts $stream [join [list pad [$inst getName] $cell $signal $flex $bond_x $bond_y \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
  incr count
}
close $stream
file rename -force $pads_file.new $pads_file
puts "wrote $count pads to $pads_file"
