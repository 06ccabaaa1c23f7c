# a clock tree buffer 2 ns late: the clock report must fail on it
source flow/scripts/load.tcl
read_db $out/6_cts.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# first tree buffer, by name, that drives register clock pins
set leaf ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set leaf $inst
      break
    }
  }
  if {$leaf ne ""} {
    break
  }
}
if {$leaf eq ""} {
  puts "no leaf buffer found"
  exit 1
}

# three delay cells ahead of it
set input [$leaf findITerm A]
set feed [$input getNet]
$input disconnect
for {set stage 1} {$stage <= 3} {incr stage} {
  set delay [odb::dbInst_create $block $master late_leaf_$stage]
  $delay setLocation {*}[$leaf getLocation]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $feed
  set feed [odb::dbNet_create $block late_leaf_$stage]
  [$delay findITerm X] connect $feed
}
$input connect $feed
global_connect
puts "three delay cells ahead of [$leaf getName]"
write_db $out/clock_late_leaf.odb
