# a copy of a SPEF with one register output net made 1000 times heavier
lassign $argv source target
set factor 1000.0

# the flop output net with the most loads
set stream [open $source]
set best ""
set best_loads 0
set net ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\*D_NET (\S+)} $line -> net]} {
    set driven 0
    set loads 0
  } elseif {$net ne "" && [regexp {^\*I \S+:Q O} $line]} {
    set driven 1
  } elseif {$net ne "" && [regexp {^\*[IP] \S+ I} $line]} {
    incr loads
  } elseif {$net ne "" && $line eq "*END"} {
    if {$driven && $loads > $best_loads} {
      set best $net
      set best_loads $loads
    }
    set net ""
  }
}
close $stream
if {$best eq ""} {
  puts "no register output net in $source"
  exit 1
}

# scale its total and every capacitance of it
set input [open $source]
set output [open $target w]
set inside 0
set section ""
while {[gets $input line] >= 0} {
  if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> net total]} {
    set inside [expr {$net eq $best}]
    if {$inside} {
      set line "*D_NET $net [expr {$total * $factor}]"
    }
  } elseif {$inside && [regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
    if {$section eq "END"} {
      set inside 0
    }
  } elseif {$inside && $section eq "CAP" && [regexp {^(\d+ \S+ (\S+ )?)(\S+)$} $line -> head node value]} {
    set line "$head[expr {$value * $factor}]"
  }
  puts $output $line
}
close $input
close $output
puts "net $best with $best_loads loads: capacitance times $factor in $target"
