# Timing repair of the ECO's paths

source flow/settings.tcl
set timing_corners {SS FF}
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source [file rootname $::env(STAGE_IN)]_touched.tcl
set note_prefix "eco repair"
source eco/note.tcl

# Time the routed wires in both modes at once, with scan enable and test mode free
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

proc slack_line {label} {
  note [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance misses" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
slack_line "after the ECO"

# List the endpoints under the repair margin, and whether the ECO touched them
set margin 5
set eco_net_set [dict create]
foreach name $eco_nets {
  dict set eco_net_set $name 1
}
set outside 0
set ours 0
foreach kind {max min} {
  foreach path [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set slack [sta::time_sta_ui [get_property $path slack]]
    set touched [dict exists $eco_net_set [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]]
    if {$touched} {
      incr ours
    } elseif {$slack < 0} {
      incr outside
    }
    note [format "%s at %s, %.1f ps, %s" [expr {$kind eq "max" ? "setup" : "hold"}] [get_full_name $pin] \
      $slack [expr {$touched ? "an ECO net" : "a 1.0 net"}]]
  }
}
if {$outside} {
  error "eco repair: $outside endpoints outside the ECO miss; the ECO may not repair 1.0 paths"
}

# Pass the layout through when no ECO path is under the margin
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$ours == 0 && $electrical == 0} {
  note "no repair needed, the ECO'd layout passes through"
} else {
  # Keep the repair off every 1.0 cell and every net that the ECO left alone
  set eco_inst_set [dict create]
  foreach name $eco_insts {
    dict set eco_inst_set $name 1
  }
  set start_insts [dict create]
  foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [$inst getLocation]
    if {![dict exists $eco_inst_set [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $eco_net_set [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  set start_pins [dict create]
  foreach net [$block getNets] {
    dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {[$iterm getInst] getName}]]
  }

  # Repair hold, then setup, on the ECO's nets
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -max_buffer_percent 1
  repair_timing -setup -setup_margin $margin
  slack_line "after repair, placement estimates on new nets"

  # Name the new buffers as ECO cells, and take out the fill
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
      $inst rename "eco11_repair_$count"
      incr count
      note "repair added [$inst getName] [[$inst getMaster] getName]"
    }
  }
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }

  # Legalize the new buffers with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Route again each net whose pins changed (neighbours that this route changes are not put back as
  # eco/restore.tcl puts back those of the first route; no run so far needed a repair)
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {[$iterm getInst] getName}]]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  note "$count buffers added, $rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_eco11_repair.rpt
  detailed_route -output_drc $::env(REPORTS)/eco11_repair_drc.rpt -verbose 1
  if {![design_is_routed]} {
    error "eco repair: nets are left unrouted"
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

set final [file rootname $::env(STAGE_OUT)]
write_db $final.odb
write_def $final.def
write_verilog $final.v
note "wrote $final.odb, $final.def and $final.v"
close $report
