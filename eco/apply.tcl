# Functional ECO on the routed 1.0 database

source flow/settings.tcl
set timing_corners {SS FF}
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set db [ord::get_db]
source $::env(ECO_PATCH)
set note_prefix "eco"
source eco/note.tcl

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# Record the 1.0 layout
set start_master [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  dict set start_place [$inst getName] [$inst getLocation]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}
global_route -start_incremental

# Take the fill out, so that new cells find free sites
set fill_count 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
note "removed $fill_count fill cells, put back after the ECO"

# The database escapes brackets in cell names
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Find the net that a reference of the patch names.
# A 1.0 cell is found by name and pin; a name that the flow changed is an error, never a guess.
proc eco_net {reference} {
  set kind [lindex $reference 0]
  switch -- $kind {
    old {
      lassign $reference _ cell pin
      set inst [$::block findInst [db_name $cell]]
      if {$inst eq "NULL"} {
        error "eco: the 1.0 database has no cell $cell"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $cell/$pin has no net"
      }
      return [$iterm getNet]
    }
    port {
      return [[$::block findBTerm [lindex $reference 1]] getNet]
    }
    new {
      set name [db_name [lindex $reference 1]]
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    default {
      error "eco: cannot connect to $reference"
    }
  }
}

# Name each new cell: registers keep their RTL names, gates get the eco11 prefix in their unit
proc eco_name {cell} {
  if {[regexp {^(.*)/(_\d+_)$} $cell -> unit local]} {
    return [db_name "$unit/eco11$local"]
  }
  return [db_name $cell]
}

# Add the new cells
set added {}
set new_flops {}
foreach entry $eco_cells {
  lassign $entry cell master_name connections
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
    set master_name SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [eco_name $cell]]
  foreach connection $connections {
    lassign $connection pin direction reference
    if {$direction eq "clock"} {
      continue
    }
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  lappend added $inst
  if {[string match SDF* $master_name]} {
    dict set new_flops [$inst getName] $cell
  }
}
note "added [llength $added] cells, [dict size $new_flops] of them flops"

# Move the changed register inputs to their new nets
set lost_loads {}
foreach entry $eco_reconnect {
  lassign $entry cell pin reference
  set iterm [[$block findInst [db_name $cell]] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $reference]
  lappend lost_loads $old_net
  note "reconnected $cell/$pin from [$old_net getName] to [[eco_net $reference] getName]"
}
if {[llength $eco_ports] || [llength $eco_removed_registers]} {
  error "eco: the patch changes ports or removes registers, which this stage does not handle"
}

# Remove the 1.0 cells that drive nothing now, hold and repair buffers on those nets included
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set candidates [dict create]
foreach cell $eco_candidates {
  dict set candidates [db_name $cell] 1
}
set removed {}
set work $lost_loads
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    continue
  }
  set name [$driver getName]
  set kind [expr {[dict exists $candidates $name] ? "cone" : "buffer"}]
  if {$kind eq "buffer" && ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    error "eco: $name ([[$driver getMaster] getName]) would go dead but is neither in a changed cone nor a buffer"
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend work [$iterm getNet]
    }
  }
  lappend removed [list $name [[$driver getMaster] getName] $kind]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
foreach entry $removed {
  note "removed [join $entry { }]"
}
note "removed [llength $removed] cells that drove nothing"

# Place each new cell at the centroid of the 1.0 cells it connects to, then of its new neighbours
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lappend points [$other_inst getLocation]
      }
    }
  }
  return $points
}
set pending $added
for {set round 0} {$round < 10 && [llength $pending]} {incr round} {
  set next {}
  foreach inst $pending {
    set points [neighbours $inst]
    if {![llength $points]} {
      lappend next $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
  set pending $next
}
if {[llength $pending]} {
  error "eco: [llength $pending] new cells have no placed neighbour"
}

# Trace a clock net up through buffers to its root gate or port
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return "gate [$driver getName]"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return "cell [$driver getName] ($master)"
    }
    set net [$input getNet]
  }
  return "too deep"
}

# Hang each new flop on the leaf net of the nearest 1.0 flop on its clock
set sibling_of [dict create]
foreach entry $eco_clocks {
  lassign $entry cell siblings
  set inst [$block findInst [eco_name $cell]]
  lassign [$inst getLocation] x y
  set best ""
  foreach sibling $siblings {
    set other [$block findInst [db_name $sibling]]
    if {$other eq "NULL"} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no 1.0 flop on the clock of $cell"
  }
  set clock_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  dict set sibling_of [$inst getName] $best
  note "clock of [$inst getName] from leaf net [$clock_net getName] of [clock_root $clock_net], beside [$best getName]"
}

# Stitch each new flop into the chain just ahead of its clock neighbour, so that the leaf's flops stay together
dict for {name sibling} $sibling_of {
  set inst [$block findInst $name]
  set scan_in [$sibling findITerm SI]
  set chain_net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $chain_net
  [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
  $scan_in connect [[$inst findITerm QN] getNet]
  note "scan: [$inst getName] stitched ahead of [$sibling getName]"
}

# Legalize the new cells with every 1.0 cell locked in its place
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [$inst getLocation] x y
  note "placed [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# Take the wires off each net whose pins changed or whose cells moved, and route them again. The
# router also reroutes neighbours; eco/restore.tcl puts their 1.0 wiring back where it can.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $start_place $name] && [dict get $start_place $name] ne [$inst getLocation]} {
    incr moved
    note "moved 1.0 cell $name"
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
note "[llength $rerouted] nets to route again, $moved 1.0 cells moved"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_eco11.rpt
detailed_route -output_drc $::env(REPORTS)/eco11_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
set file [open $::env(REPORTS)/eco11_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations} {
  error "eco: the detailed route left $violations violations ($::env(REPORTS)/eco11_drc.rpt)"
}
note "routed [llength $rerouted] nets; the router left no violation"

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database and the names that the repair may touch
write_db $::env(STAGE_OUT)
set touched [open [file rootname $::env(STAGE_OUT)]_touched.tcl w]
puts $touched "set eco_insts [list [lmap inst $added {$inst getName}]]"
puts $touched "set eco_nets [list $rerouted]"
close $touched
note "wrote $::env(STAGE_OUT)"
close $report
