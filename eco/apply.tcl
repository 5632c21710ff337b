# Functional ECO on the routed 1.0 database

source flow/settings.tcl
set timing_corners {SS FF}
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set db [ord::get_db]
source $::env(ECO_PATCH)
set note_prefix "eco"
source eco/note.tcl
source eco/shapes.tcl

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

# Legalize the new cells ADDED with every 1.0 cell locked in its place
proc legalize_new {added} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new $added

# Keep the new flops' M2 off the wires that stay
#
# The scan flops are the only new cells with M2 shapes. Where one sits under an M2 wire of a net that
# the ECO does not route, the router can clear the short only by moving that neighbour: on the layout
# of run eco_4557922 the restore's check named six neighbours for nothing but a short to a new flop.
# So each new flop whose M2 comes within m2_margin of such a wire moves to the free site, in its row or
# up to flop_rows rows and flop_reach away, whose M2 meets the fewest such wires (a clock net's
# counting ten; the nearest of those), if that is fewer than where it stands; M2 is too full for a
# site that meets none everywhere. Every other cell stays where it is.
set m2_margin 40
set flop_rows 10
set flop_reach 15000

# The M2 shapes of a cell placed at X Y with orientation ORIENT (signal pins and obstructions)
proc m2_shapes {master x0 y0 orient} {
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne "M2"} {
      continue
    }
    set bx1 [$box xMin]
    set by1 [$box yMin]
    set bx2 [$box xMax]
    set by2 [$box yMax]
    switch -- $orient {
      R0 {lassign [list $bx1 $by1 $bx2 $by2] x1 y1 x2 y2}
      MX {lassign [list $bx1 [expr {$height - $by2}] $bx2 [expr {$height - $by1}]] x1 y1 x2 y2}
      MY {lassign [list [expr {$width - $bx2}] $by1 [expr {$width - $bx1}] $by2] x1 y1 x2 y2}
      R180 {lassign [list [expr {$width - $bx2}] [expr {$height - $by2}] [expr {$width - $bx1}] [expr {$height - $by1}]] x1 y1 x2 y2}
      default {error "eco: orientation $orient"}
    }
    lappend shapes [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
  }
  return $shapes
}

proc boxes_meet {a b margin} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 + $margin && $bx1 < $ax2 + $margin && $ay1 < $by2 + $margin && $by1 < $ay2 + $margin}
}

set new_flop_insts [lmap name [dict keys $new_flops] {$block findInst $name}]
set flop_m2 [dict create]
foreach inst $new_flop_insts {
  lassign [$inst getLocation] x y
  dict set flop_m2 [$inst getName] [m2_shapes [$inst getMaster] $x $y [$inst getOrient]]
}
if {[llength $new_flop_insts]} {
  # The window that the flops may move in
  set window {}
  foreach inst $new_flop_insts {
    set box [$inst getBBox]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set w [list [expr {[$box xMin] - $flop_reach}] [expr {[$box yMin] - ($flop_rows + 1) * $row_height}] \
      [expr {[$box xMax] + $flop_reach}] [expr {[$box yMax] + ($flop_rows + 1) * $row_height}]]
    lappend window $w
  }
  proc in_window {box} {
    foreach w $::window {
      if {[boxes_meet $box $w 0]} {
        return 1
      }
    }
    return 0
  }
  # M2 wires and via ends of the nets that keep their wiring (pins unchanged), inside the window
  set staying {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {![dict exists $start_pins [$net getName]] || [dict get $start_pins [$net getName]] ne [net_pins $net]} {
      continue
    }
    foreach shape [wire_shapes $net] {
      lassign $shape via x1 y1 x2 y2 x y layer
      if {$via ne ""} {
        set boxes [via_boxes $via $x $y M2]
      } elseif {$layer eq "M2"} {
        set boxes [list [list $x1 $y1 $x2 $y2]]
      } else {
        continue
      }
      foreach b $boxes {
        if {[in_window $b]} {
          lappend staying [list [$net getName] $b]
        }
      }
    }
  }
  # Both kinds of box in bins of one micron, for the search below
  set bin 1000
  proc bin_add {bins_name key box} {
    upvar #0 $bins_name bins
    lassign $box x1 y1 x2 y2
    for {set i [expr {$x1 / $::bin}]} {$i <= $x2 / $::bin} {incr i} {
      for {set j [expr {$y1 / $::bin}]} {$j <= $y2 / $::bin} {incr j} {
        dict lappend bins "$i,$j" [list $key $box]
      }
    }
  }
  proc bin_find {bins_name box margin} {
    upvar #0 $bins_name bins
    lassign $box x1 y1 x2 y2
    set found {}
    for {set i [expr {($x1 - $margin) / $::bin}]} {$i <= ($x2 + $margin) / $::bin} {incr i} {
      for {set j [expr {($y1 - $margin) / $::bin}]} {$j <= ($y2 + $margin) / $::bin} {incr j} {
        if {[dict exists $bins "$i,$j"]} {
          foreach entry [dict get $bins "$i,$j"] {
            if {[boxes_meet $box [lindex $entry 1] $margin]} {
              lappend found [lindex $entry 0]
            }
          }
        }
      }
    }
    return [lsort -unique $found]
  }
  set wire_bins [dict create]
  foreach wire $staying {
    bin_add wire_bins {*}$wire
  }
  proc wires_met {shapes} {
    set met {}
    foreach shape $shapes {
      lappend met {*}[bin_find wire_bins $shape $::m2_margin]
    }
    return [lsort -unique $met]
  }
  proc nets_weight {names} {
    set weight 0
    foreach name $names {
      incr weight [expr {[[$::block findNet $name] getSigType] eq "CLOCK" ? 10 : 1}]
    }
    return $weight
  }
  # Cells in the window (the fill is out)
  set cell_bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set b [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[in_window $b]} {
      bin_add cell_bins [$inst getName] $b
    }
  }
  foreach inst $new_flop_insts {
    set name [$inst getName]
    set met [wires_met [dict get $flop_m2 $name]]
    if {![llength $met]} {
      note "flop $name: its M2 meets no wire that stays"
      continue
    }
    lassign [$inst getLocation] x0 y0
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set best ""
    foreach row [$block getRows] {
      lassign [$row getOrigin] rx ry
      if {abs($ry - $y0) > $flop_rows * $height} {
        continue
      }
      set site [[$row getSite] getWidth]
      set row_end [expr {$rx + [$row getSiteCount] * $site}]
      set first [expr {max($rx, $rx + (($x0 - $flop_reach - $rx) / $site) * $site)}]
      for {set x $first} {$x + $width <= $row_end && $x <= $x0 + $flop_reach} {incr x $site} {
        set box [list $x $ry [expr {$x + $width}] [expr {$ry + $height}]]
        set others [bin_find cell_bins $box 0]
        if {[llength $others] > 1 || ([llength $others] == 1 && [lindex $others 0] ne $name)} {
          continue
        }
        set site_met [wires_met [m2_shapes $master $x $ry [$row getOrient]]]
        set cost [list [nets_weight $site_met] [expr {abs($x - $x0) + abs($ry - $y0)}]]
        if {$best eq "" || [lindex $cost 0] < [lindex $best 0] || \
            ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
          set best [list {*}$cost $x $ry [$row getOrient] $site_met]
        }
      }
    }
    if {$best eq "" || [lindex $best 0] >= [nets_weight $met]} {
      note "flop $name: its M2 meets [llength $met] wires that stay ([join $met {, }]); no free site nearby meets fewer"
      continue
    }
    lassign $best weight distance x y orient site_met
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    bin_add cell_bins $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    note "flop $name: its M2 met [llength $met] wires that stay ([join $met {, }]); moved [expr {$distance / 1000.0}] um to [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient, where it meets [llength $site_met] ([join $site_met {, }])"
  }
}

# Legalize once more, so that the placer's own record (which the fill reads) has the flops' new
# sites; the stage stops if this moves any new cell
set before [lmap inst $added {list [$inst getLocation] [$inst getOrient]}]
legalize_new $added
foreach inst $added old $before {
  if {[list [$inst getLocation] [$inst getOrient]] ne $old} {
    error "eco: the second legalization moved [$inst getName]"
  }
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
