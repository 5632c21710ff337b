# Route the ECO's nets with every other net held as it is
#
# The detailed router also rips up and reroutes neighbours of the nets it routes, and marking their
# wires FIXED or dont_touch does not stop it. So each other routed net is held for the detailed route:
# its wire is detached from the net and stays aside untouched, its shapes stand in as special wires,
# which the router takes as fixed, its route guides are set aside (the router would read them as a net
# to route), and the net is marked special. After the route the special wires go, each net gets its
# own wire and guides back, and the stage stops if any held wire changed. Global routing runs first,
# with every net as it is, so that its incremental update sees the layout as it was.
#
# The first round stops after a few router iterations. If violations are left, the held nets that they
# name (a held wire across a new pin, say) are released: their wires and guides are taken off, global
# routing gives them new guides, and they are routed with the ECO's nets in the next round. The last
# round runs the router to its end and must leave no violation.
#
# route_held NETS CONGESTION_REPORT DRC_REPORT: NETS are the names of the nets to route (their wires
# already destroyed). Returns the list of held nets that were released and routed again.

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
        odb::dbSBox_create $swire [$path_shape cget -layer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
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

proc route_held {nets congestion_report drc_report} {
  global_route -end_incremental -congestion_report_file $congestion_report
  set routed [dict create]
  foreach name $nets {
    dict set routed $name 1
  }
  set released {}
  set rounds {6 6 {}}
  for {set round 0} {$round < [llength $rounds]} {incr round} {
    set report [file rootname $drc_report]_round$round.rpt
    route_round $routed $report [lindex $rounds $round]
    lassign [reported_nets $report $routed] violations names
    puts "eco: round $round left $violations violations, naming [llength $names] held nets"
    if {$violations == 0} {
      break
    }
    if {$round == [llength $rounds] - 1} {
      error "eco: $violations violations are left after the last round (see $report)"
    }
    global_route -start_incremental
    foreach name $names {
      set net [$::block findNet $name]
      odb::dbWire_destroy [$net getWire]
      $net clearGuides
      grt::add_net_to_route $net
      dict set routed $name 1
      lappend released $name
      puts "eco: released held net $name"
    }
    global_route -end_incremental -congestion_report_file [file rootname $congestion_report]_round$round.rpt
  }
  file copy -force $report $drc_report

  foreach name [dict keys $routed] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco: net $name is left unrouted"
    }
  }
  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }
  return $released
}
