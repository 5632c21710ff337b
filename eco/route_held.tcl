# Route the ECO's nets with every other net held as it is
#
# The detailed router also rips up and reroutes neighbours of the nets it routes, and marking their
# wires FIXED or dont_touch does not stop it. So each other routed net is held for the detailed route:
# its wire is detached from the net and stays aside untouched, its shapes stand in as special wires,
# which the router takes as fixed, its route guides are set aside (the router would read them as a net
# to route), and the net is marked special. After the route the special wires go, each net gets its
# own wire and guides back, and the stage stops if any held wire changed.
#
# A held wire can stand where a new pin needs its access: the router then leaves violations that name
# that net. Such nets are released in a second round: their wires are taken off, and they are routed
# with the ECO's nets within their 1.0 guides (their pins did not change; incremental global routing
# gave them no new guides, grt::add_net_to_route notwithstanding). The router keeps what it read
# of the design from one call to the next in a session (the held wires of a first call still stood in a
# second), so each round runs in a session of its own: the first in eco/apply.tcl, the second in
# eco/reroute.tcl.
#
# route_held NETS PREVIOUS_REPORT DRC_REPORT END_ITERATION: NETS are the names of the nets to route
# (their wires already destroyed or routed before); the held nets that PREVIOUS_REPORT (a router
# report, or "") names are released first; END_ITERATION ("" for the router's own end) stops the
# router early. Global routing must have been started incrementally. Returns the number of violations
# left and the names of the released nets.

# Lengthening of held segments at each end, in database units (nm): the corner-to-corner spacing
# of M2 to M4
set held_extension 20

# The M1 and M2 shapes of a placed cell (signal pins and obstructions; the supply rails are shared with
# the cells beside it), as {layer x1 y1 x2 y2}
proc cell_shapes {inst} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x0 y0
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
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
    if {$layer eq "NULL" || [$layer getName] ni {M1 M2}} {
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
      default {error "eco: cell [$inst getName] has orientation $orient"}
    }
    lappend shapes [list [$layer getName] [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
  }
  return $shapes
}

# Routed nets, other than SKIP, whose M1 or M2 wires or vias come within MARGIN of the M1 or M2 shapes of
# the cells INSTS. The router takes a held wire and a cell as two fixed things and never checks one
# against the other, so such a net would stay across a new cell (run eco_f13455a left three held wires
# shorted to the new flops' M2). These nets are routed with the ECO's nets.
proc nets_over_cells {insts margin skip} {
  set bin 2000
  set bins [dict create]
  foreach inst $insts {
    foreach shape [cell_shapes $inst] {
      lassign $shape layer x1 y1 x2 y2
      for {set bx [expr {($x1 - $margin) / $bin}]} {$bx <= ($x2 + $margin) / $bin} {incr bx} {
        for {set by [expr {($y1 - $margin) / $bin}]} {$by <= ($y2 + $margin) / $bin} {incr by} {
          dict lappend bins "$layer,$bx,$by" [list $x1 $y1 $x2 $y2]
        }
      }
    }
  }
  set skipped [dict create]
  foreach name $skip {
    dict set skipped $name 1
  }
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $skipped [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    set hit 0
    while {!$hit && [$iterator getNextPath $path]} {
      while {!$hit && [$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$path_shape cget -layer] getName]]
        }
        set x1 [expr {[$shape xMin] - $margin}]
        set y1 [expr {[$shape yMin] - $margin}]
        set x2 [expr {[$shape xMax] + $margin}]
        set y2 [expr {[$shape yMax] + $margin}]
        foreach layer $layers {
          if {$layer ni {M1 M2}} {
            continue
          }
          for {set bx [expr {$x1 / $bin}]} {!$hit && $bx <= $x2 / $bin} {incr bx} {
            for {set by [expr {$y1 / $bin}]} {!$hit && $by <= $y2 / $bin} {incr by} {
              if {![dict exists $bins "$layer,$bx,$by"]} {
                continue
              }
              foreach box [dict get $bins "$layer,$bx,$by"] {
                lassign $box cx1 cy1 cx2 cy2
                if {$x2 > $cx1 && $x1 < $cx2 && $y2 > $cy1 && $y1 < $cy2} {
                  set hit 1
                  break
                }
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

proc held_shapes {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  set count 0
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via eq "NULL"} {
          error "eco: a via of [$net getName] has neither a technology nor a block via"
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        # The router judges a special wire by fewer rules than a signal wire: it kept no corner-to-corner
        # spacing to the ends of held wires (sign-off's routing and DRC checks found 95 such cases in
        # run eco_f13455a). So each held segment stands in lengthened at both ends by ::held_extension.
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        if {$x2 - $x1 >= $y2 - $y1} {
          incr x1 -$::held_extension
          incr x2 $::held_extension
        } else {
          incr y1 -$::held_extension
          incr y2 $::held_extension
        }
        odb::dbSBox_create $swire [$path_shape cget -layer] $x1 $y1 $x2 $y2 NONE
      }
      incr count
    }
  }
  if {$count == 0} {
    error "eco: the wire of [$net getName] has no shapes"
  }
  return $count
}

# A wire's fingerprint: its size and a checksum of its encoded path
proc wire_print {wire} {
  set words {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend words [$wire getOpcode $i] [$wire getData $i]
  }
  list [$wire length] [$wire count] [zlib crc32 [join $words ,]]
}

proc save_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  return $guides
}

proc restore_guides {net guides} {
  set rect [odb::Rect]
  foreach entry $guides {
    lassign $entry layer via_layer x1 y1 x2 y2 congested jumper to_term
    $rect init $x1 $y1 $x2 $y2
    set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}

# Held nets that a router report names, each once
proc reported_nets {report routed} {
  set names [dict create]
  set violations 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name] && ![dict exists $routed $name]} {
          set net [$::block findNet $name]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set names $name 1
          }
        }
      }
    }
  }
  close $file
  list $violations [dict keys $names]
}

# The nets that a router report or a check report names, each once, by their names in the database
proc named_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set names [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [$::block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set names [$net getName] 1
    }
  }
  dict keys $names
}

# Markers of the router's check of a round (eco/check_round.tcl). The router, while it routes, does
# not hold its wires to the corner-to-corner spacing from a held wire's corner, and the lengthened
# stand-ins hide the held wires' real ends from it; the checker, on the layout with every wire back,
# finds them. Each net that the round routes and a marker names is routed again from the start in the
# next round (a marker that names held nets and no routed net releases those). Returns the number of
# markers, the names of the routed nets that they name and those of the held nets to release.
proc check_markers {report routed} {
  set file [open $report]
  set text [read $file]
  close $file
  set markers 0
  set again [dict create]
  set release [dict create]
  foreach chunk [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    incr markers
    if {![regexp {srcs:\s*([^\n]*)} $chunk -> sources]} {
      error "eco: an unparsed marker in $report: $chunk"
    }
    set ours {}
    set held {}
    foreach source [split [string trim $sources]] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[dict exists $routed [$net getName]]} {
        lappend ours [$net getName]
      } elseif {[$net getWire] ne "NULL"} {
        lappend held [$net getName]
      }
    }
    foreach name $ours {
      dict set again $name 1
    }
    if {[llength $ours] == 0} {
      foreach name $held {
        dict set release $name 1
      }
    }
  }
  list $markers [dict keys $again] [dict keys $release]
}

# Drop the access points that the 1.0 route left in the database. The router reads them back for
# every pin, and on writing its own it crashed on those of held pins, which it does not compute.
proc clear_access_points {} {
  set last 0
  foreach inst [$::block getInsts] {
    set last [expr {max($last, [$inst getPinAccessIdx])}]
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      for {set index 0} {$index <= $last} {incr index} {
        $master clearPinAccess $index
      }
    }
  }
  set count 0
  foreach point [$::block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr count
  }
  return $count
}

proc route_round {routed drc_report end_iteration} {
  set held {}
  set shapes 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr shapes [held_shapes $net $wire]
    lappend held [list $net $wire [wire_print $wire] [save_guides $net]]
    $wire detach
    $net setSpecial
  }
  puts "eco: holding [llength $held] nets ($shapes shapes as special wires), routing [dict size $routed]"

  clear_access_points
  if {$end_iteration eq ""} {
    detailed_route -output_drc $drc_report -verbose 1
  } else {
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $end_iteration
  }

  set changed 0
  foreach entry $held {
    lassign $entry net wire print guides
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    restore_guides $net $guides
    if {[$net getWire] ne $wire || [wire_print $wire] ne $print} {
      puts "eco: held net [$net getName] changed"
      incr changed
    }
  }
  if {$changed} {
    error "eco: $changed held nets changed in the detailed route"
  }
}

proc route_held {nets previous_report drc_report end_iteration {check_report ""}} {
  set routed [dict create]
  foreach name $nets {
    dict set routed $name 1
  }
  set released {}
  set names {}
  if {$previous_report ne ""} {
    lassign [reported_nets $previous_report $routed] violations names
    puts "eco: the previous round left $violations violations, naming [llength $names] held nets"
  }
  if {$check_report ne ""} {
    lassign [check_markers $check_report $routed] markers again more
    puts "eco: the previous round's check found $markers markers, naming [llength $again] routed nets and [llength $more] held nets only"
    foreach name $more {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  foreach name $names {
    set net [$::block findNet $name]
    odb::dbWire_destroy [$net getWire]
    dict set routed $name 1
    lappend released $name
    puts "eco: released held net $name"
  }
  if {$check_report ne ""} {
    # Every net of this round is routed from the start: its old wire has been ruled out
    foreach name [dict keys $routed] {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file [file rootname $drc_report]_congestion.rpt

  route_round $routed $drc_report $end_iteration
  lassign [reported_nets $drc_report $routed] violations names
  puts "eco: $violations violations left, naming [llength $names] held nets"
  list $violations $released
}

proc check_routed {nets} {
  foreach name $nets {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco: net $name is left unrouted"
    }
  }
  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }
}
