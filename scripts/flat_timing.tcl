set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set out $::env(SESSION_DIR)
file mkdir $out
file delete $out/session.txt
source flow/scripts/kit.tcl
source flow/joplin_fsc/setup.tcl
set partition [lindex $partitions 0]

# the session's verdict, read by the driver
set faults {}
set summary ""
proc finish {} {
  global faults mode corner out summary
  set stream [open $out/session.txt w]
  foreach fault $faults {
    puts $stream "fault $fault"
  }
  puts $stream "session $mode $corner $summary faults [llength $faults]"
  close $stream
  exit [expr {[llength $faults] ? 1 : 0}]
}

proc fail {message} {
  lappend ::faults $message
  finish
}

# Warnings are held back and searched, because sta goes on after a name that
# matches nothing or a cell it cannot find.
set physical_only {bondpad_* sg13g2_Corner sg13g2_Filler*}
proc guarded {label command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    fail "$label: $message"
  }
  set found 0
  foreach line [split $log \n] {
    if {[regexp {module (\S+) not found} $line -> module]} {
      set known 0
      foreach pattern $::physical_only {
        if {[string match $pattern $module]} {
          set known 1
        }
      }
      if {!$known && [incr found] <= 10} {
        lappend ::faults "$label: $line"
      }
    } elseif {[regexp {^(Error|Warning).*(not found|no valid objects|matched no|no matches|unknown)} $line]} {
      if {[incr found] <= 10} {
        lappend ::faults "$label: $line"
      }
    }
  }
  if {$found > 10} {
    lappend ::faults "$label: [expr {$found - 10}] more such lines"
  }
}

proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top_dir [input TOP_DIR build/$top]
set partition_dir [input PARTITION_DIR build/$partition]
set upper [string toupper $corner]
set top_netlist [input TOP_NETLIST $top_dir/final.v]
set partition_netlist [input PARTITION_NETLIST $partition_dir/final.v]
set top_spef [input TOP_SPEF_$upper $top_dir/final_$corner.spef]
set partition_spef [input PARTITION_SPEF_$upper $partition_dir/final_$corner.spef]

# one corner: cells, both SRAMs and pads; the partition comes from its netlist
set libraries [list [cell_lib $corner] [io_lib $corner]]
foreach master [concat $macro_masters $partition_macro_masters] {
  lappend libraries [sram_lib $master $corner]
}
foreach file [concat $libraries [list $top_netlist $partition_netlist $top_spef $partition_spef]] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
foreach library $libraries {
  guarded "reading $library" [list read_liberty $library]
}
guarded "reading $partition_netlist" [list read_verilog $partition_netlist]
guarded "reading $top_netlist" [list read_verilog $top_netlist]
guarded "linking $top" [list link_design $top]
if {[llength $faults]} {
  finish
}

set instances [get_cells -quiet -hierarchical -filter "ref_name == $partition" *]
if {[llength $instances] != 1} {
  fail "expected one $partition instance in $top, found [llength $instances]"
}
set instance [get_full_name $instances]
if {![get_property $instances is_hierarchical] || ![llength [get_cells -quiet $instance/*]]} {
  fail "$instance is not linked to the netlist of $partition"
}
puts "partition instance $instance"

proc read_parasitics {} {
  global top_spef partition_spef instance
  guarded "reading $top_spef" [list read_spef $top_spef]
  guarded "reading $partition_spef into $instance" [list read_spef -path $instance $partition_spef]
}
read_parasitics

# constraints against the built tree
# The SPEF is read again after the SDC, because a load that is set after it
# is otherwise left out of the delay calculation.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
guarded "reading constraints/joplin_fsc.sdc" {source constraints/joplin_fsc.sdc}
set_propagated_clock [all_clocks]
read_parasitics
if {[llength $faults]} {
  finish
}
write_sdc -digits 4 $out/constraints.sdc

# the plan's derates and setup uncertainty, as read
set stream [open $out/constraints.sdc]
set written [read $stream]
close $stream
foreach {type value} {early 0.95 late 1.05} {
  foreach kind {cell net} {
    set pattern "set_timing_derate (-${kind}_delay )?-$type [string map {. \\.} $value]0* *\n"
    if {![regexp $pattern $written]} {
      lappend faults "no $type $kind derate of $value in the constraints"
    }
  }
}
if {![regexp {set_clock_uncertainty -setup 0\.350* (clk|\[get_clocks \{clk\}\])\n} $written]} {
  lappend faults "no 0.35 ns setup uncertainty on clk in the constraints"
}

# annotation: every driver with loads, apart from the ports' board side
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set stream [open $out/annotation.rpt]
set unannotated {}
foreach line [split [read $stream] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend unannotated $name
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sg13g2_IOPad* $cell] && [get_property $pin lib_pin_name] in {pad padres}} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  lappend unannotated $name
}
close $stream
if {[llength $unannotated]} {
  lappend faults "[llength $unannotated] drivers without parasitics: [lrange $unannotated 0 4]"
}

# unconstrained endpoints, apart from clock outputs and analog pads
set exempt_ports $analog_ports
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend exempt_ports [get_full_name $source]
  }
}
sta::redirect_file_begin $out/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
sta::redirect_file_end
set stream [open $out/check_setup.rpt]
set unconstrained {}
foreach line [split [read $stream] \n] {
  if {[regexp {^  (\S+)$} $line -> name]} {
    if {$name ni $exempt_ports} {
      lappend unconstrained $name
    }
  } elseif {[regexp {^Warning} $line] && ![regexp {unconstrained endpoints} $line]} {
    lappend unconstrained $line
  }
}
close $stream
if {[llength $unconstrained]} {
  lappend faults "[llength $unconstrained] unconstrained endpoints or clock faults: [lrange $unconstrained 0 4]"
}

# slack by path group: one for each capturing clock, and the asynchronous,
# path delay and clock gating checks apart
proc group_of {path} {
  if {[$path is_path_delay]} {
    return path_delay
  }
  if {[$path check_role] in {recovery removal}} {
    return asynchronous
  }
  if {[$path is_gated_clock]} {
    return gated_clock
  }
  set clock [get_property $path endpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return unclocked
  }
  return [get_name $clock]
}

set stream [open $out/slack.txt w]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set groups {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    set group [group_of $path]
    if {![dict exists $groups $group]} {
      dict set groups $group [list [get_property $path slack] 0.0 [get_full_name [get_property $path endpoint]]]
    }
  }
  set worst($check) 0.0
  set total($check) 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    set group [group_of $path]
    set slack [get_property $path slack]
    if {![dict exists $groups $group] || $slack >= 0} {
      continue
    }
    incr failing
    dict set groups $group [lreplace [dict get $groups $group] 1 1 [expr {[lindex [dict get $groups $group] 1] + $slack}]]
    set total($check) [expr {$total($check) + $slack}]
  }
  if {![dict size $groups]} {
    lappend faults "no $check paths"
  }
  dict for {group entry} $groups {
    lassign $entry slack tns endpoint
    puts $stream [format "%s %-16s wns %8.3f ns tns %10.3f ns worst %8.3f ns at %s" $check $group \
      [expr {min(0.0, $slack)}] $tns $slack $endpoint]
    set worst($check) [expr {min($worst($check), $slack)}]
    if {$slack < 0} {
      lappend faults [format "%s slack %.3f ns in group %s at %s" $check $slack $group $endpoint]
    }
  }
  puts $stream "$check failing endpoints $failing"
}
close $stream

# worst paths and electrical checks
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators -digits 3 > $out/electrical.rpt

set summary [format "setup wns %.3f tns %.3f hold wns %.3f tns %.3f unannotated %d unconstrained %d" \
  $worst(setup) $total(setup) $worst(hold) $total(hold) \
  [llength $unannotated] [llength $unconstrained]]
puts "flat $mode $corner: $summary"
finish
