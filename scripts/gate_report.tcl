# Root gate report

source flow/settings.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Remove an old report, so that a run that stops early leaves none
file delete $::env(REPORT)

set lib_corner $corner
set ::clock_tree_built 1
source flow/load.tcl
puts "gate report: $::env(STAGE_IN), mode $mode, corner $corner"

# Read parasitics: the extracted SPEF once routed, else placement estimates.
# Read the constraints again after them, so that the port budgets count from the mean clock
# arrival with the wires; read before them, the mean came from a graph without wires and moved
# every clk_samp port check by about 2 ps.
puts "gate report: [read_parasitics]"
read_sdc $sdc_file

# Hold the scan enable at the flops in shift mode.
# OpenSTA passes no clock edge through an ICG whose test enable is a constant 1.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
}

set failures {}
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

# List the root gates with their clock input and output
set roots {
  u_gate_lanes/u_icg CLK GCLK
  u_gate_search/u_icg CLK GCLK
  u_gate_loop/u_icg CLK GCLK
}

# Find the ungated leaf's tap by name
set taps [get_cells -quiet clk_ungated_tap*]
if {[llength $taps] == 1} {
  lappend roots [get_full_name $taps] A Y
  puts "gate report: ungated tap is [get_full_name $taps]"
} else {
  puts "gate report: [llength $taps] instances match clk_ungated_tap*, one expected"
  lappend failures "[llength $taps] instances match clk_ungated_tap*, one expected"
}

# Read the late rising arrival at each root's clock input and output
say "Clock arrival at each root, late rise from the clk_samp pin ($mode, $corner)"
say [format "  %-24s %-22s %8s %8s %8s" root cell input output delay]
foreach {root input_pin output_pin} $roots {
  set cell [get_cells -quiet $root]
  if {![llength $cell]} {
    lappend failures "no instance $root"
    continue
  }
  set arrivals {}
  foreach name [list $input_pin $output_pin] {
    set pin [get_pins -quiet $root/$name]
    set arrival [expr {[llength $pin] ? [get_property $pin arrival_max_rise] : ""}]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend failures "no clock arrival at $root/$name"
      continue
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] != 2} {
    say [format "  %-24s %-22s untimed" $root [get_property $cell ref_name]]
    continue
  }
  lassign $arrivals input_arrival output_arrival
  say [format "  %-24s %-22s %8.1f %8.1f %8.1f" $root [get_property $cell ref_name] $input_arrival $output_arrival \
    [expr {$output_arrival - $input_arrival}]]
}

# Read the setup slack at each gate's enable, with the register that launches it
if {$mode eq "func"} {
  say ""
  say "Setup slack at each gate's enable pin ($mode, $corner), in ps"
  say [format "  %-24s %8s %8s %8s %8s  %s" pin slack arrival required launch "enable register"]
  foreach gate {u_gate_lanes u_gate_search u_gate_loop} {
    set enable [get_pins -quiet $gate/u_icg/ENA]
    if {![llength $enable]} {
      lappend failures "no pin $gate/u_icg/ENA"
      continue
    }
    set path_end [lindex [find_timing_paths -to $enable -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq "" || [$path_end is_unconstrained]} {
      lappend failures "no setup check at $gate/u_icg/ENA"
      continue
    }
    set start [get_property $path_end startpoint]
    set launch -
    if {[$start is_top_level_port]} {
      set register "port [get_full_name $start]"
    } else {
      set register [get_full_name [$start instance]]
      set full_path [[$path_end path] pins]
      set clock_pin [lindex $full_path [expr {[lsearch -exact $full_path $start] + 1}]]
      set arrival ""
      if {$clock_pin ne "" && [regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[[$path_end path] start_path] tag] -> clock clock_edge]} {
        set arrival [clock_pin_arrival $clock_pin $clock $clock_edge max]
      }
      if {$arrival eq ""} {
        lappend failures "no launch clock arrival at $register, which drives $gate/u_icg/ENA"
      } else {
        set launch [format %.1f $arrival]
      }
    }
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    set required [sta::time_sta_ui [$path_end data_required_time]]
    say [format "  %-24s %8.1f %8.1f %8.1f %8s  %s" $gate/u_icg/ENA [get_property $path_end slack] $arrival $required $launch $register]
  }
  say "  Launch is the clock arrival at the enable register's clock pin. Only the SS figures bind."
} else {
  say "Enable slack is reported in func mode only."
}

# Give the verdict
if {[llength $failures]} {
  foreach failure $failures {
    say "FAIL $mode $corner: $failure"
  }
} else {
  say "PASS $mode $corner: every root gate and the ungated tap are timed"
}
close $output
puts "gate report: wrote $::env(REPORT)"
exit [expr {[llength $failures] ? 1 : 0}]
