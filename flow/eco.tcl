# Timing ECO on the routed database, from extracted parasitics at SS and FF
#
# Repairs only where the extracted slack misses the stage's margins; otherwise the routed database
# passes through unchanged. A round: read the extracted parasitics, repair slew and capacitance,
# setup and hold, legalize only the new and resized cells, give every net whose pins changed or moved
# new global routes, then take the wires off every net, keeping its guides, and route the block again.

source flow/settings.tcl
set timing_corners {SS FF}

# Margins in ps: repair where the extracted slack is under the target, and then repair to the margin
set eco_setup_target 3
set eco_setup_margin 10
set eco_hold_target 5
set eco_hold_margin 10
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Parasitics come from a SPEF that flow/extract.tcl wrote in a session of its own: extraction
# reorders the database's wires, and a database written after it streamed to a GDS with 14,135
# M2 enclosure and 12 wire-end errors (run signoff_b80ae65, the first try of this stage).
proc read_corners {} {
  if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
    error "eco: no parasitics file in SPEF"
  }
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
  }
}

proc slack_line {label} {
  set line [format "eco: %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d slew and %d capacitance misses" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  return $line
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc eco_round {} {
  # Remember each cell's master and place, and each net's pins, before the repair
  set before_master [dict create]
  set before_place [dict create]
  foreach inst [$::block getInsts] {
    dict set before_master [$inst getName] [[$inst getMaster] getName]
    dict set before_place [$inst getName] [$inst getLocation]
  }
  set before_pins [dict create]
  foreach net [$::block getNets] {
    dict set before_pins [$net getName] [net_pins $net]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::eco_setup_margin
  repair_timing -hold -hold_margin $::eco_hold_margin -max_buffer_percent $::hold_buffer_percent
  repair_timing -setup -setup_margin $::eco_setup_margin

  # Legalize only what the repair added or resized: every other cell keeps its routed place
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_master $name] || [dict get $before_master $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before_master [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  puts "eco: [llength $changed] cells added or resized"

  # Take the wires off each net whose pins changed or whose cells moved
  set moved [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_place $name] || [dict get $before_place $name] ne [$inst getLocation]
        || [dict get $before_master $name] ne [[$inst getMaster] getName]} {
      dict set moved $name 1
    }
  }
  set rerouted 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set touched [expr {![dict exists $before_pins [$net getName]] || [dict get $before_pins [$net getName]] ne [net_pins $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    } elseif {$touched} {
      incr rerouted
    }
  }
  puts "eco: $rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_eco.rpt
  global_connect

  # Take the wires off every other net as well, keeping its guides, and route the whole block in one
  # call. An incremental route of the touched nets alone stopped in its third iteration on a pin with no
  # access point (DRT-1231), on an untouched net 20 um from any changed cell and beside a clock-tree
  # wire that the router had flagged against a rail (run full_955776b). A second route in the same
  # session, with the nets within 3 um of the changed cells taken off, then kept 35 of those flags for
  # 60 iterations. With no wire left, the route works from the guides as the detailed-route stage does.
  set cleared 0
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: wires of $cleared more nets taken off, their guides kept; routing every net"
  detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }

  # Extraction here would reorder the wires that are written next, so the result is timed by
  # make timing on the final database
  puts "eco: repaired and routed again; the final timing report reads the new extraction"
}

# Time the routed wires with the tree built; scan enable and test mode stay free, as at global route,
# so that shift paths keep their hold repair
read_corners
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
slack_line "routed"

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$setup_wns >= $eco_setup_target && $hold_wns >= $eco_hold_target && $electrical == 0} {
  puts "eco: no repair needed, the routed database passes through"
} else {
  eco_round
}
write_db $::env(STAGE_OUT)
puts "eco: wrote $::env(STAGE_OUT)"

