source flow/scripts/load.tcl

read_verilog $out/1_synth.v
link_design $top

# kit cells written in the rtl
set stream [open $out/kit_cells.txt]
set kit_cells {}
foreach line [split [read $stream] \n] {
  if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
    lappend kit_cells $name
  }
}
close $stream

# the fixed clock delay keeps its cell; other kit cells may be resized
set kept 0
foreach name $kit_cells {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst != "NULL" && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "dont_touch on $kept delay cells from the rtl"

# abc buffers are not counted and are rebuilt by repair_design
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst getName] ni $kit_cells && [string match sg13g2_buf_* [$master getName]]} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers]} {
  remove_buffers {*}[get_cells $buffers]
}
report_area $out/reports/synth_area.txt

# core size from utilization, counting the scan twin of every flop
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] eq "sg13g2_dfrbpq_1"} {
      incr flops
    }
  }
}
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set flop_master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set row_height [ord::dbu_to_microns [$flop_master getHeight]]
set site_width 0.48
set scan_width [ord::dbu_to_microns [expr {[$scan_master getWidth] - [$flop_master getWidth]}]]
set scan_area [expr {$flops * $scan_width * $row_height}]
puts [format "%d flops, %.0f um2 of cells, %.0f um2 more after scan, %.0f um2 of macros" \
  $flops $cell_area $scan_area $macro_area]

# tie cells, the clock tree and repair add a share measured on the routed block
set placed_cell_area [expr {($cell_area + $scan_area) * $physical_growth}]
puts [format "%.0f um2 of cells expected after routing" $placed_cell_area]

source flow/$block/floorplan.tcl

write_db $out/2_floorplan.odb
