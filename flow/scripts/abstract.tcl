source flow/scripts/load.tcl

# views of the routed block, or of its clock tree for a quick top placement
set stage final
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}
set database [dict get {final final.odb cts 6_cts.odb} $stage]
read_db $out/$database
source $platform/setRC.tcl

# The driving cell would be counted into every arc of the model, so the
# views are written from a copy of the constraints without it.
set stream [open [constraints_file]]
set lines [split [read $stream] \n]
close $stream
set abstract_sdc $out/abstract.sdc
if {[info exists ::env(ABSTRACT_LIB)]} {
  set abstract_sdc [file rootname $::env(ABSTRACT_LIB)].sdc
}
set stream [open $abstract_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $stream $line
  }
}
close $stream

# the block with its tree, and extracted parasitics once routed
set ::clock_tree_built 1
read_constraints $abstract_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(ABSTRACT_LIB)]} {
  # the mode's constants as applied, for the comparison of the views
  write_sdc [file rootname $::env(ABSTRACT_LIB)]_applied.sdc
}

# Each chain's end is gated by scan_en, so the functional constants would
# leave the views without the scan arcs that the top's chain segments need.
foreach port [get_ports -quiet {scan_en scan_in*}] {
  catch {unset_case_analysis $port}
}
if {$stage eq "final"} {
  read_spef $out/final_$corner.spef
} else {
  estimate_parasitics -placement
}
# ABSTRACT_LIB writes the view elsewhere, without the LEF: the check that the
# views do not change with the mode writes one in each mode so.
if {[info exists ::env(ABSTRACT_LIB)]} {
  write_timing_model -library_name ${top}_$corner $::env(ABSTRACT_LIB)
} else {
  write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
  if {$corner eq "slow"} {
    # obstructions over the whole outline on the layers that the block's
    # layout fills, added to this session's database only
    if {[info exists abstract_cover_layers]} {
      set block [ord::get_db_block]
      set die [$block getDieArea]
      foreach name $abstract_cover_layers {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} {
          utl::error FLW 80 "abstract cover layer $name is not in the technology"
        }
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
      }
    }
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
  }
}
