set block_name $::env(BLOCK)
set out $::env(BUILD_DIR)
source flow/scripts/kit.tcl
source flow/$block_name/setup.tcl
set database $out/final.odb
if {[info exists ::env(KEEPOUT_DB)]} {
  set database $::env(KEEPOUT_DB)
}
set lef_file $::env(KEEPOUT_LEF)
set_thread_count $::env(THREADS)
read_db $database
set block [ord::get_db_block]
set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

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
    lappend shapes [list [[$shape getTechLayer] getName] \
      [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]]
  }
  return $shapes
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

proc shape_text {shape} {
  lassign $shape layer rect
  return "$layer [join [lmap value $rect {um $value}] { }]"
}

# shapes in one list and not in the other, as text
proc missing {wanted found} {
  set absent {}
  foreach shape $wanted {
    if {$shape ni $found} {
      lappend absent [shape_text $shape]
    }
  }
  return $absent
}

proc listing {items} {
  return [expr {[llength $items] ? [join [lrange $items 0 3] {, }] : "none"}]
}

set core [$block getCoreArea]
set size [ord::microns_to_dbu $keepout_size]
set region [list [expr {[$core xMax] - $size}] [expr {[$core yMax] - $size}] [$core xMax] [$core yMax]]
lassign $region region_x region_y

# cells and the barred layers, before the abstract is placed
set inside {}
foreach inst [$block getInsts] {
  if {[overlap [box_rect [$inst getBBox]] $region]} {
    lappend inside [$inst getName]
  }
}
result [expr {![llength $inside]}] cells "[llength $inside] instances inside [lmap value $region {um $value}]: [listing $inside]"

set low_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set barred {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlap [box_rect $box] $region]} {
        continue
      }
      if {[$box isVia]} {
        foreach shape [via_shapes $box] {
          lassign $shape layer rect
          if {$layer ni {TopVia2 TopMetal1 TopMetal2} && [overlap $rect $region]} {
            lappend barred "[$net getName] $layer"
          }
        }
      } elseif {[[$box getTechLayer] getName] in $low_layers} {
        lappend barred "[$net getName] [[$box getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      lassign $shape layer box
      if {[overlap $box $region]} {
        lappend barred "[$net getName] $layer"
      }
    }
  }
}
foreach row [$block getRows] {
  if {[overlap [box_rect [$row getBBox]] $region]} {
    lappend barred "row [$row getName]"
  }
}
result [expr {![llength $barred]}] metal \
  "[llength $barred] shapes on Metal1 to Metal5, vias below TopMetal1 or rows inside: [listing $barred]"

# the abstract placed at the region's lower left corner
read_lef $lef_file
set macro ${top}_keepout
set master [[ord::get_db] findMaster $macro]
if {$master eq "NULL"} {
  result 0 abstract "no macro $macro in $lef_file"
  puts "keepout_check: $failures FAILED"
  exit 1
}
set outline [list [$master getWidth] [$master getHeight]]
set origin [$master getOrigin]
set outline_ok [expr {$outline eq [list $size $size] && $origin eq [list [expr {-$region_x}] [expr {-$region_y}]]}]
result $outline_ok outline "[um [lindex $outline 0]] x [um [lindex $outline 1]] um, origin [lmap value $origin {um $value}],\
  region at [um $region_x] [um $region_y], [$master getType]"

set placed [odb::dbInst_create $block $master keepout_abstract]
$placed setOrient R0
$placed setLocation $region_x $region_y
set box [box_rect [$placed getBBox]]
result [expr {$box eq $region}] placement "placed outline [lmap value $box {um $value}]"

proc abstract_shapes {pin_name} {
  global placed
  set iterm [$placed findITerm $pin_name]
  if {$iterm eq "NULL"} {
    return {}
  }
  set shapes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend shapes [list [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
  }
  return $shapes
}

proc pin_use {pin_name} {
  global placed
  set iterm [$placed findITerm $pin_name]
  return [expr {$iterm eq "NULL" ? "none" : [[$iterm getMTerm] getSigType]}]
}

# monitor pins against the pads' shapes on their inner edge
set expected_pins {VDD VSS}
foreach port_name [lsort $monitor_pads] {
  regexp {\[(\d+)\]} $port_name -> bit
  set pad ""
  set port [$block findBTerm $port_name]
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadAnalog"} {
        set pad [$iterm getInst]
      }
    }
  }
  if {$pad eq ""} {
    result 0 "pin $port_name" "no analog pad on port $port_name"
    continue
  }
  set inner_edge [[$pad getBBox] yMin]
  foreach {mterm pin_name} [list pad $port_name padres "mon_padres\[$bit\]"] {
    lappend expected_pins $pin_name
    set pad_shapes {}
    foreach geometry [[$pad findITerm $mterm] getGeometries] {
      lassign $geometry layer rect
      if {[$rect yMin] == $inner_edge} {
        lappend pad_shapes [list [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
      }
    }
    set shapes [abstract_shapes $pin_name]
    set absent [missing $pad_shapes $shapes]
    set stray [missing $shapes $pad_shapes]
    set ok [expr {[llength $pad_shapes] && ![llength $absent] && ![llength $stray] && [pin_use $pin_name] eq "ANALOG"}]
    result $ok "pin $pin_name" "[llength $shapes] shapes at [$pad getName]/$mterm ([pin_use $pin_name]),\
      not in the abstract: [listing $absent]; not in the database: [listing $stray]"
  }
}

# straps against the grid's shapes inside the region
foreach net_name {VDD VSS} {
  set grid_shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![overlap [box_rect $box] $region]} {
        continue
      }
      if {[$box isVia]} {
        foreach shape [via_shapes $box] {
          lassign $shape layer rect
          if {$layer eq "TopVia2" && [overlap $rect $region]} {
            lappend grid_shapes [list TopVia2 $rect]
          }
        }
      } elseif {[[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        lappend grid_shapes [list [[$box getTechLayer] getName] [clip [box_rect $box] $region]]
      }
    }
  }
  set grid_shapes [lsort -unique $grid_shapes]
  set shapes [lsort -unique [abstract_shapes $net_name]]
  set absent [missing $grid_shapes $shapes]
  set stray [missing $shapes $grid_shapes]
  set straps [llength [lsearch -all -not -index 0 $shapes TopVia2]]
  set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  set ok [expr {$straps > 0 && ![llength $absent] && ![llength $stray] && [pin_use $net_name] eq $use}]
  result $ok "strap $net_name" "$straps straps and [expr {[llength $shapes] - $straps}] TopVia2 cuts ([pin_use $net_name]),\
    not in the abstract: [listing $absent]; not in the database: [listing $stray]"
}

set extra {}
foreach mterm [$master getMTerms] {
  if {[$mterm getName] ni $expected_pins} {
    lappend extra [$mterm getName]
  }
}
result [expr {![llength $extra]}] pins "[llength [$master getMTerms]] pins, unknown to the database: [listing $extra]"

if {$failures} {
  puts "keepout_check: $failures FAILED"
  exit 1
}
puts "keepout_check: all passed"
