# Clock regions and latencies

# Follow a clock net up through buffers to its root gate or port
proc clock_region {net} {
  global region_of_net
  set name [$net getName]
  if {[info exists region_of_net($name)]} {
    return $region_of_net($name)
  }
  set region ""
  foreach bterm [$net getBTerms] {
    set region [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      regsub {^u_gate_} [lindex [split [$inst getName] /] 0] {} region
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set region [clock_region [[$inst findITerm A] getNet]]
    }
  }
  if {$region eq "clk_samp"} {
    set region ungated
  }
  set region_of_net($name) $region
  return $region
}

# List every clock sink as {region pin}: flop clock pins and SRAM clock pins
proc clock_sinks {} {
  global region_of_net
  array unset region_of_net
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins {clk rclk wclk}
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set pins {CLK}
    } else {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend sinks [list [clock_region [$iterm getNet]] [$inst getName]/$pin]
    }
  }
  return $sinks
}

# Late arrival at each sink, grouped by region: region -> list of {arrival pin}
proc sink_arrivals {sinks} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach sink $sinks {
    lassign $sink region name
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      set arrival nan
    }
    dict lappend arrivals $region [list $arrival $name]
  }
  return $arrivals
}

# Minimum, mean and maximum of the arrivals of one region
proc latency_summary {entries} {
  set values [lmap entry $entries {lindex $entry 0}]
  set values [lsearch -all -inline -not $values nan]
  if {![llength $values]} {
    return {nan nan nan 0}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end] [llength $values]]
}
