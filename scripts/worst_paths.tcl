# Worst timing paths

source flow/settings.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Remove an old report, so that a run that stops early leaves none
file delete $::env(REPORT)

# Pick the check of the corner: setup at the slow corner, hold at the fast one
set checks {SS {setup max} FF {hold min}}
if {![dict exists $checks $corner]} {
  error "worst paths: corner $corner has no check here, run SS for setup or FF for hold"
}
lassign [dict get $checks $corner] check delay_type

set lib_corner $corner
set ::clock_tree_built 1
source flow/load.tcl
puts "worst paths: $::env(STAGE_IN), mode $mode, corner $corner"

# Read parasitics: the extracted SPEF once routed, else placement estimates.
# Read the constraints again after them, so that the port budgets count from the mean clock
# arrival with the wires; read before them, the mean came from a graph without wires and moved
# every clk_samp port check by about 2 ps.
puts "worst paths: [read_parasitics]"
read_sdc $sdc_file

# Hold the scan enable at the flops in shift mode.
# OpenSTA passes no clock edge through an ICG whose test enable is a constant 1.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
}

set output [open $::env(REPORT) w]
proc say {text} {
  global output
  puts $output $text
  puts $text
}

# Late or early arrival in ps of one clock edge at a register's clock pin
proc clock_pin_arrival {pin clock clock_edge delay_type} {
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $delay_type]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> path_clock path_edge]} {
        continue
      }
      if {$path_clock ne $clock || $path_edge ne $clock_edge} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || ($delay_type eq "max" && $time > $arrival) || ($delay_type eq "min" && $time < $arrival)} {
        set arrival $time
      }
    }
    $paths finish
  }
  return $arrival
}

# Find the worst path to each endpoint, worst first
set path_ends [find_timing_paths -path_delay $delay_type -group_path_count 25 -endpoint_path_count 1 -sort_by_slack]
puts "worst paths: [llength $path_ends] $check paths found"
set chosen {}
set seen {}
foreach path_end $path_ends {
  set end_name [get_full_name [get_property $path_end endpoint]]
  if {$end_name in $seen} {
    continue
  }
  lappend seen $end_name
  lappend chosen $path_end
  if {[llength $chosen] == 5} {
    break
  }
}
if {[llength $chosen] < 5} {
  say "FAIL $mode $corner: [llength $chosen] $check endpoints found, five expected"
  close $output
  exit 1
}

# Split each path into cell and wire steps
set failures {}
set rows {}
foreach path_end $chosen {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set launch_clock [get_property $path_end startpoint_clock]
  set capture_clock [get_property $path_end endpoint_clock]
  set clocks [expr {$launch_clock eq "" || $launch_clock eq "NULL" ? "none" : [get_name $launch_clock]}]
  append clocks ">" [expr {$capture_clock eq "" || $capture_clock eq "NULL" ? "none" : [get_name $capture_clock]}]
  if {[$path_end is_path_delay]} {
    append clocks " max_delay"
  }

  # Read every point's pin and arrival
  set pins {}
  set arrivals {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$pin eq "" || $pin eq "NULL" || ![string is double -strict $arrival]} {
      lappend failures "unreadable point on the path to [get_full_name $end]"
      continue
    }
    lappend pins $pin
    lappend arrivals $arrival
  }
  if {[llength $pins] < 2} {
    lappend failures "no data path to [get_full_name $end]"
    continue
  }

  # Count the launch delay from the register's clock pin, or nothing from an input port
  set cell_delay 0.0
  set launch_arrival ""
  set launch_cell port
  if {![$start is_top_level_port]} {
    set full_path [[$path_end path] pins]
    set clock_pin [lindex $full_path [expr {[lsearch -exact $full_path $start] + 1}]]
    if {$clock_pin eq "" || [$clock_pin instance] ne [$start instance]} {
      lappend failures "no launch clock pin ahead of [get_full_name $start]"
      continue
    }
    set start_path [[$path_end path] start_path]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$start_path tag] -> tag_clock clock_edge]} {
      lappend failures "unreadable launch tag at [get_full_name $start]"
      continue
    }
    set launch_arrival [clock_pin_arrival $clock_pin $tag_clock $clock_edge $delay_type]
    if {$launch_arrival eq ""} {
      lappend failures "no $tag_clock arrival at [get_full_name $clock_pin]"
      continue
    }
    set cell_delay [expr {[lindex $arrivals 0] - $launch_arrival}]
    set launch_cell [get_name [[$start instance] liberty_cell]]
  }
  set launch_delay $cell_delay

  # Walk the steps: input to output of one cell, or driver to load of one net
  set wire_delay 0.0
  set depth 0
  set buffers 0
  set inverters 0
  set steps {}
  for {set i 1} {$i < [llength $pins]} {incr i} {
    set from [lindex $pins [expr {$i - 1}]]
    set to [lindex $pins $i]
    set delay [expr {[lindex $arrivals $i] - [lindex $arrivals [expr {$i - 1}]]}]
    set cell_step [expr {![$from is_top_level_port] && ![$to is_top_level_port]
      && [$from instance] eq [$to instance] && [$from is_load] && [$to is_driver]}]
    if {$cell_step} {
      set cell [[$to instance] liberty_cell]
      set cell_delay [expr {$cell_delay + $delay}]
      incr depth
      if {[$cell is_buffer]} {
        incr buffers
      } elseif {[$cell is_inverter]} {
        incr inverters
      }
      lappend steps [list cell $delay "[get_full_name [$to instance]] ([get_name $cell])"]
    } elseif {[$from is_driver] && [$to is_load]} {
      set wire_delay [expr {$wire_delay + $delay}]
      set net [$to net]
      if {$net eq "NULL"} {
        set net [$from net]
      }
      set net_name [expr {$net eq "NULL" ? [get_full_name $from] : [get_full_name $net]}]
      lappend steps [list wire $delay "$net_name to [get_full_name $to]"]
    } else {
      lappend failures "step [get_full_name $from] to [get_full_name $to] is neither a cell nor a wire"
    }
  }

  set dominant [expr {$cell_delay >= $wire_delay ? "cell" : "wire"}]
  lappend rows [list [get_property $path_end slack] $depth $buffers $inverters $launch_delay $cell_delay $wire_delay \
    $dominant $clocks $launch_cell $launch_arrival [get_full_name $start] [get_full_name $end] $steps \
    [sta::time_sta_ui [$path_end target_clk_delay]]]
}
if {[llength $rows] != 5} {
  lappend failures "[llength $rows] of five paths could be read"
}

# Report the summary slack
set summary {}
foreach {name type} {setup max hold min} {
  lappend summary [format "%s WNS %.1f ps TNS %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_cmd $type]] [sta::time_sta_ui [sta::total_negative_slack_cmd $type]]]
}
say "Worst $check endpoints ($mode, $corner, $::env(STAGE_IN))"
say "Summary: [join $summary {, }]"

# Report the table
say ""
say "Delays in ps. Depth counts combinational cells, with buffers and inverters among them."
say "Cell delay includes the launch (clock to output) delay, wire delay every net on the path."
say [format "%-2s %8s %5s %4s %4s %7s %7s %7s %-5s %-22s %s" # slack depth buf inv launch cell wire limit clocks "start / end"]
set rank 0
foreach row $rows {
  lassign $row slack depth buffers inverters launch_delay cell_delay wire_delay dominant clocks launch_cell launch_arrival start end
  incr rank
  say [format "%-2d %8.1f %5d %4d %4d %7.1f %7.1f %7.1f %-5s %-22s %s" \
    $rank $slack $depth $buffers $inverters $launch_delay $cell_delay $wire_delay $dominant $clocks $start]
  say [format "%64s %s" "" $end]
}

# List the four largest cells and two largest wires of each path
foreach row $rows {
  lassign $row slack depth buffers inverters launch_delay cell_delay wire_delay dominant clocks launch_cell launch_arrival start end steps \
    capture_arrival
  say ""
  set launch_text [expr {$launch_arrival eq "" ? "an input port" : [format "%s with its clock at %.1f ps" $launch_cell $launch_arrival]}]
  say [format "Path to %s (slack %.1f ps), launched by %s, captured with the clock at %.1f ps" $end $slack $launch_text $capture_arrival]
  set sorted [lsort -real -decreasing -index 1 $steps]
  set largest [concat [lrange [lsearch -all -inline -index 0 $sorted cell] 0 3] [lrange [lsearch -all -inline -index 0 $sorted wire] 0 1]]
  foreach step $largest {
    lassign $step kind delay text
    say [format "  %-4s %7.1f  %s" $kind $delay $text]
  }
}

# Append the full reports of the five paths
say ""
say "Full reports of the five paths"
say ""
close $output
sta::redirect_file_append_begin $::env(REPORT)
foreach row $rows {
  set end_name [lindex $row 12]
  set end [expr {[llength [get_ports -quiet $end_name]] ? [get_ports $end_name] : [get_pins $end_name]}]
  report_checks -to $end -path_delay $delay_type -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1
}
sta::redirect_file_end
set output [open $::env(REPORT) a]

# Give the verdict
if {[llength $failures]} {
  foreach failure $failures {
    say "FAIL $mode $corner: $failure"
  }
} else {
  say "DONE $mode $corner: five worst $check endpoints read"
}
close $output
puts "worst paths: wrote $::env(REPORT)"
exit [expr {[llength $failures] ? 1 : 0}]
