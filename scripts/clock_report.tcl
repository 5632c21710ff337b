# Clock tree report

source flow/settings.tcl
source flow/clock_regions.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set lib_corner $corner
set ::clock_tree_built 1
source flow/load.tcl
puts "clock report: $::env(STAGE_IN), mode $mode, corner $corner"

# Limits of the clock plan, in ps
set trunk_limit 100.0
set insertion_limit 350.0
set skew_limit 80.0

# Read parasitics: the extracted SPEF once routed, else placement estimates.
# Read the constraints again after them, so that the port budgets count from the mean clock
# arrival with the wires; read before them, the mean came from a graph without wires and moved
# every clk_samp port check by about 2 ps.
puts "clock report: [read_parasitics]"
read_sdc $sdc_file

# Hold the scan enable at the flops in shift mode.
# OpenSTA passes no clock edge through an ICG whose test enable is a constant 1.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
}

# Find the slew limit on clock paths, if the constraints set one: it binds every pin of the trees.
# Without one, the typical corner holds the clock pins of flops and SRAMs to the kit's clock-pin limit.
set slew_limit ""
set file [open constraints/$mode.sdc]
foreach line [split [read $file] \n] {
  if {[string match "set_max_transition*-clock_path*" [string trim $line]]} {
    regexp {\s([0-9.]+)(\s|$)} $line -> slew_limit
  }
}
close $file
set sink_slew_limit ""
if {$corner eq "TT"} {
  set sink_slew_limit $typical_clock_slew_limit
}

set failures {}
set output [expr {[info exists ::env(REPORT)] ? [open $::env(REPORT) w] : "stdout"}]
proc say {text} {
  global output
  puts $output $text
  if {$output ne "stdout"} {
    puts $text
  }
}

# Report the trunk latency, port driver included
set sinks [clock_sinks]
set arrivals [sink_arrivals $sinks]
say "Trunk, clk_samp pin to root gate ($mode, $corner)"
foreach gate {u_gate_lanes u_gate_search u_gate_loop} {
  set latency [get_property [get_pins $gate/u_icg/CLK] arrival_max_rise]
  say [format "  %-14s %7.1f ps" $gate $latency]
  if {$latency > $trunk_limit} {
    lappend failures [format "trunk to %s %.1f ps over %.0f" $gate $latency $trunk_limit]
  }
}

# Report each region's latency
say "Latency by region ($mode, $corner)"
say [format "  %-10s %6s %8s %8s %8s" region sinks min mean max]
set samp_values {}
foreach region {ungated lanes search loop clk_reg clk_tune} {
  if {![dict exists $arrivals $region]} {
    lappend failures "region $region has no clock sinks"
    continue
  }
  lassign [latency_summary [dict get $arrivals $region]] minimum mean maximum count
  say [format "  %-10s %6d %8.1f %8.1f %8.1f" $region $count $minimum $mean $maximum]
  if {$region in {ungated lanes search loop}} {
    foreach entry [dict get $arrivals $region] {
      lappend samp_values $entry
    }
  }
}

# Check insertion delay and skew over every clk_samp flop and SRAM clock pin
set untimed [lsearch -all -inline -index 0 $samp_values nan]
if {[llength $untimed]} {
  lappend failures "[llength $untimed] clk_samp sinks see no clock, such as [lindex $untimed 0 1]"
}
set samp_values [lsort -real -index 0 [lsearch -all -inline -not -index 0 $samp_values nan]]
lassign [lindex $samp_values 0] earliest earliest_pin
lassign [lindex $samp_values end] latest latest_pin
set skew [expr {$latest - $earliest}]
say [format "clk_samp insertion delay %.1f ps at %s (limit %.0f)" $latest $latest_pin $insertion_limit]
say [format "clk_samp earliest sink %.1f ps at %s" $earliest $earliest_pin]
say [format "clk_samp skew across the regions and the ungated leaf %.1f ps (limit %.0f)" $skew $skew_limit]
if {$latest > $insertion_limit} {
  lappend failures [format "insertion delay %.1f ps at %s over %.0f" $latest $latest_pin $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over %.0f" $skew $skew_limit]
}

# List the earliest and latest sinks
say "Earliest and latest clk_samp sinks ($mode, $corner)"
foreach entry [concat [lrange $samp_values 0 4] [lrange $samp_values end-9 end]] {
  lassign $entry arrival pin
  say [format "  %7.1f ps  %s" $arrival $pin]
}

# List the SRAM clock pins
say "SRAM clock pins ($mode, $corner)"
foreach entry $samp_values {
  lassign $entry arrival pin
  if {[regexp {/(r|w)?clk$} $pin]} {
    say [format "  %-50s %7.1f ps" $pin $arrival]
  }
}

# Check the slew at every pin of the clock trees, from each clock port through buffers and gates
set worst_slew 0.0
set worst_pin ""
set over 0
set visited [dict create]
set pending [lmap port {clk_samp clk_reg clk_tune} {[$block findBTerm $port] getNet}]
set pin_count 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max]
    incr pin_count
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
    set clock_pin [expr {[$iterm isInputSignal] && ([[$inst getMaster] isBlock] ||
      ([[$inst getMaster] isSequential] && ![string match ICG* $master]))}]
    if {($slew_limit ne "" && $slew > $slew_limit) || ($clock_pin && $sink_slew_limit ne "" && $slew > $sink_slew_limit)} {
      incr over
      say [format "  slew %.1f ps at %s" $slew $name]
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
}
set limits {}
if {$slew_limit ne ""} {
  lappend limits "$slew_limit ps on every pin"
}
if {$sink_slew_limit ne ""} {
  lappend limits "$sink_slew_limit ps on clock pins"
}
say [format "Clock slew: %d pins, worst %.1f ps at %s (limit %s)" $pin_count $worst_slew $worst_pin \
  [expr {[llength $limits] ? [join $limits ", "] : "none at this corner"}]]
if {$over} {
  lappend failures [format "%d clock pins over the slew limit" $over]
}

# Give the verdict
if {[llength $failures]} {
  foreach failure $failures {
    say "FAIL $mode $corner: $failure"
  }
} else {
  say "PASS $mode $corner"
}
if {$output ne "stdout"} {
  close $output
}
exit [expr {[llength $failures] ? 1 : 0}]
