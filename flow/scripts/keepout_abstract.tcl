set block_name $::env(BLOCK)
set out $::env(BUILD_DIR)
source flow/scripts/kit.tcl
source flow/$block_name/setup.tcl
set database $out/final.odb
if {[info exists ::env(KEEPOUT_DB)]} {
  set database $::env(KEEPOUT_DB)
}
set destination $::env(KEEPOUT_DIR)
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
file mkdir $destination

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc rect_text {rect} {
  return [join [lmap value $rect {um $value}] " "]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc clip {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# layer and die rectangle of each shape of a placed via
# layer or via name and rectangle of each routed shape of a net
proc wire_shapes {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  set shapes {}
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes [list $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  return $shapes
}

proc via_shapes {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  lassign [$box getViaXY] x y
  set shapes {}
  foreach shape [$via getBoxes] {
    lappend shapes [list [$shape getTechLayer] \
      [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]]
  }
  return $shapes
}

# region at the core's north-east corner, which the floorplan blocks for placement
set core [$block getCoreArea]
set size [ord::microns_to_dbu $keepout_size]
set region [list [expr {[$core xMax] - $size}] [expr {[$core yMax] - $size}] [$core xMax] [$core yMax]]
set blocked 0
foreach blockage [$block getBlockages] {
  if {[box_rect [$blockage getBBox]] eq $region} {
    set blocked 1
  }
}
if {!$blocked} {
  utl::error FLW 60 "no placement blockage at the keep-out [rect_text $region]"
}
lassign $region region_x region_y
puts "keep-out [rect_text $region] um"

# monitor pads: the pad and padres shapes on each pad's core side
set pins {}
set report {}
foreach port_name [lsort $monitor_pads] {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 61 "no port $port_name"
  }
  set pad ""
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadAnalog"} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    utl::error FLW 62 "$port_name reaches no sg13g2_IOPadAnalog"
  }
  set pad_box [box_rect [$pad getBBox]]
  if {[lindex $pad_box 1] < [$core yMax]} {
    utl::error FLW 63 "[$pad getName] is not in the north pad row"
  }
  set inner_edge [lindex $pad_box 1]
  regexp {\[(\d+)\]} $port_name -> bit
  foreach {mterm pin_name} [list pad $port_name padres "mon_padres\[$bit\]"] {
    set iterm [$pad findITerm $mterm]
    set shapes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {[lindex $box 1] == $inner_edge} {
        lappend shapes [list [$layer getName] $box]
      }
    }
    if {![llength $shapes]} {
      utl::error FLW 64 "[$pad getName]/$mterm has no shape on the pad's inner edge"
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "none" : [$net getName]}]
    set routed [expr {$net ne "NULL" && [$net getWire] ne "NULL"}]
    dict set pins $pin_name [dict create use ANALOG shapes $shapes]
    foreach shape $shapes {
      lassign $shape layer box
      lappend report [format "pin %-14s %-9s %s  pad %s/%s net %s routed %d, %s um north of the keep-out" \
        $pin_name $layer [rect_text $box] [$pad getName] $mterm $net_name $routed \
        [um [expr {[lindex $box 1] - [lindex $region 3]}]]]
    }
  }
}

# supply straps across the region on the top metals, with the cuts between them
set obstructions {}
set top_layers {TopMetal1 TopMetal2}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlap [box_rect $box] $region]} {
        continue
      }
      if {[$box isVia]} {
        foreach shape [via_shapes $box] {
          lassign $shape layer cut
          if {[$layer getType] eq "CUT" && [overlap $cut $region]} {
            if {[$layer getName] eq "TopVia2"} {
              lappend shapes [list TopVia2 $cut]
            } else {
              lappend obstructions [list [$layer getName] [clip $cut $region]]
            }
          }
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      set piece [clip [box_rect $box] $region]
      if {$layer ni $top_layers} {
        lappend obstructions [list $layer $piece]
        continue
      }
      lappend shapes [list $layer $piece]
      lassign $piece x0 y0 x1 y1
      if {$layer eq "TopMetal1"} {
        set along [expr {$y1 - $y0}]
        set description [format "x = %s to %s, width %s, length %s" [um $x0] [um $x1] [um [expr {$x1 - $x0}]] [um $along]]
      } else {
        set along [expr {$x1 - $x0}]
        set description [format "y = %s to %s, width %s, length %s" [um $y0] [um $y1] [um [expr {$y1 - $y0}]] [um $along]]
      }
      lappend report [format "strap %-4s %-9s %s" $net_name $layer $description]
    }
  }
  set cuts [llength [lsearch -all -index 0 $shapes TopVia2]]
  lappend report "cuts  $net_name TopVia2 $cuts inside the keep-out"
  dict set pins $net_name [dict create use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}] shapes $shapes]
}

# Anything else inside the region goes into the obstructions. The pads'
# inner edge lies north of the region, beyond the core ring, so whatever
# crosses the strip between them is reported for the monitor's route.
set corridor [list $region_x [lindex $region 3] [lindex $region 2] $inner_edge]
array unset crossing
foreach net [$block getNets] {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend shapes [list [[$box getTechLayer] getName] [box_rect $box]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lappend shapes {*}[wire_shapes $wire]
  }
  foreach shape $shapes {
    lassign $shape layer box
    if {[overlap $box $corridor]} {
      incr crossing([list $layer [$net getName]])
    }
    if {[$net getName] ni {VDD VSS} && [overlap $box $region]} {
      if {[$tech findLayer $layer] eq "NULL"} {
        lappend report "via   [$net getName] $layer inside the keep-out"
      } else {
        lappend obstructions [list $layer [clip $box $region]]
      }
    }
  }
}
foreach key [lsort [array names crossing]] {
  lappend report "strip [join $key { }]: $crossing($key) shapes between the keep-out and the pads"
}

set cells 0
foreach inst [$block getInsts] {
  if {[overlap [box_rect [$inst getBBox]] $region]} {
    incr cells
    lappend report "cell  [$inst getName] [[$inst getMaster] getName] inside the keep-out"
  }
}
lappend report "cells inside the keep-out: $cells"
lappend report "other shapes inside the keep-out: [llength $obstructions]"

# The geometry is written in die coordinates, and the origin moves the
# region's lower left corner to the macro's origin, so the macro placed at
# that corner (R0) lands every shape where it is written.
set macro ${top}_keepout
set lef [open $destination/$macro.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "# keep-out of $top, written by flow/scripts/keepout_abstract.tcl from $database"
puts $lef "# place at ([um $region_x], [um $region_y]) R0; shapes are in die coordinates"
puts $lef "MACRO $macro"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN -[um $region_x] -[um $region_y] ;"
puts $lef "  SIZE [um [expr {[lindex $region 2] - $region_x}]] BY [um [expr {[lindex $region 3] - $region_y}]] ;"
dict for {pin_name pin} $pins {
  puts $lef "  PIN $pin_name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE [dict get $pin use] ;"
  puts $lef "    PORT"
  set current ""
  foreach shape [lsort -index 0 [dict get $pin shapes]] {
    lassign $shape layer box
    if {$layer ne $current} {
      puts $lef "      LAYER $layer ;"
      set current $layer
    }
    puts $lef "        RECT [rect_text $box] ;"
  }
  puts $lef "    END"
  puts $lef "  END $pin_name"
}
if {[llength $obstructions]} {
  puts $lef "  OBS"
  set current ""
  foreach shape [lsort -index 0 $obstructions] {
    lassign $shape layer box
    if {$layer ne $current} {
      puts $lef "    LAYER $layer ;"
      set current $layer
    }
    puts $lef "      RECT [rect_text $box] ;"
  }
  puts $lef "  END"
}
puts $lef "END $macro"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

set stream [open $destination/$macro.txt w]
puts $stream "keep-out [rect_text $region] um, read from $database"
puts $stream [join $report \n]
close $stream
puts [join $report \n]
puts "keep-out abstract: $destination/$macro.lef"
