# The router's checker over the ECO's area, and a scan of V1 cuts; sourced by eco/restore.tcl with the
# database loaded, as the first call of the checker in its session (the checker keeps what it read of
# the design from one call to the next in a session).
#
# drt::check_drc is the check that sign-off's routing check runs. It is run in tiles of 36 um with a
# margin of 2 um over the area of the nets check_nets and the cells eco_insts (the whole area at once
# took 30 GB; 24 um tiles 5.8 GB), and a marker counts in the tile that holds its centre. Kept, and
# written to CHECK_REPORT in the router's report format, are the markers that lie inside that area and
# name a net of check_nets. The others stay in the raw report beside it: on the layout of run
# eco_e21c392 they were single-net markers and markers between two untouched nets on the seams of the
# checker's work areas (at x = 79.79, 103.73 and 127.67 um, for instance), which sign-off's own tiling
# does not report.
#
# The checker has no rule for the corner-to-corner spacing of two V1 cuts (30 nm where neither has an
# M2 end cap of 5 nm; the deck's V1.S.3): sign-off's DRC check found two such pairs on the layout of run
# eco_e21c392 that the checker passed. So each V1 of the nets v1_nets is compared with the V1 cuts
# near it of the nets in the dictionary v1_against, without regard to end caps (the rule exempts a cut
# with one, so this finds more pairs than the deck: 14 where the deck found 2 on that layout), and a
# pair whose cuts are diagonal to each other and nearer than 30 nm is written as a marker on M2 over
# the gap between the two cuts.

source eco/shapes.tcl

set margin 2000
set box {}
proc grow {x1 y1 x2 y2} {
  global box
  if {$box eq ""} {
    set box [list $x1 $y1 $x2 $y2]
  } else {
    lassign $box a b c d
    set box [list [expr {min($a, $x1)}] [expr {min($b, $y1)}] [expr {max($c, $x2)}] [expr {max($d, $y2)}]]
  }
}
foreach name $check_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes $net] {
    grow {*}[lrange $shape 1 4]
  }
}
foreach name $eco_insts {
  set bbox [[$block findInst $name] getBBox]
  grow [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
}
if {$box eq ""} {
  error "eco check: no ECO wire or cell found"
}
lassign $box x1 y1 x2 y2
puts "eco check: markers kept inside $box (database units)"

# Keep the markers inside the ECO's area that name a net the ECO routed
set ours [dict create]
foreach name $check_nets {
  dict set ours $name 1
}
proc names_ours {text} {
  global ours block
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && [dict exists $ours [$net getName]]} {
      return 1
    }
  }
  return 0
}
set units [$block getDbUnitsPerMicron]
set out [open $::env(CHECK_REPORT) w]
set kept 0
set dropped 0

set tile 36000
proc check_tile {core} {
  global margin out kept dropped box units
  lassign $core cx1 cy1 cx2 cy2
  set raw [file rootname $::env(CHECK_REPORT)]_raw.rpt
  drt::check_drc -box [list [expr {$cx1 - $margin}] [expr {$cy1 - $margin}] [expr {$cx2 + $margin}] [expr {$cy2 + $margin}]] \
    -output_file $raw -marker_name eco_check
  set file [open $raw]
  set lines [split [read $file] \n]
  close $file
  set markers {}
  foreach line $lines {
    if {[string match "violation type:*" $line]} {
      lappend markers [list $line]
    } elseif {[string trim $line] ne ""} {
      if {![llength $markers]} {
        error "eco check: an unparsed line in $raw: $line"
      }
      lset markers end [concat [lindex $markers end] [list $line]]
    }
  }
  lassign $box x1 y1 x2 y2
  foreach marker $markers {
    set text [join $marker \n]
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text -> a b c d]} {
      error "eco check: a marker without a box: $text"
    }
    set mx [expr {($a + $c) / 2.0 * $units}]
    set my [expr {($b + $d) / 2.0 * $units}]
    if {$mx < $cx1 || $mx >= $cx2 || $my < $cy1 || $my >= $cy2} {
      continue
    }
    if {$a * $units >= $x1 && $c * $units <= $x2 && $b * $units >= $y1 && $d * $units <= $y2 && [names_ours $text]} {
      puts $out $text
      incr kept
    } else {
      incr dropped
    }
  }
}
for {set tx [expr {$x1 - $margin}]} {$tx < $x2 + $margin} {incr tx $tile} {
  for {set ty [expr {$y1 - $margin}]} {$ty < $y2 + $margin} {incr ty $tile} {
    check_tile [list $tx $ty [expr {$tx + $tile}] [expr {$ty + $tile}]]
  }
}

set corner_space [expr {30 * $units / 1000}]
proc v1_cuts {net} {
  set cuts {}
  foreach shape [wire_shapes $net] {
    lassign $shape via - - - - x y
    if {$via ne ""} {
      lappend cuts {*}[via_boxes $via $x $y V1]
    }
  }
  return $cuts
}
set bin 1000
set bins [dict create]
lassign $box bx1 by1 bx2 by2
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  foreach cut [v1_cuts $net] {
    lassign $cut x1 y1 x2 y2
    if {$x2 < $bx1 || $x1 > $bx2 || $y2 < $by1 || $y1 > $by2} {
      continue
    }
    dict lappend bins "[expr {$x1 / $bin}],[expr {$y1 / $bin}]" [list $name {*}$cut]
  }
}
set pairs 0
foreach name $v1_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach cut [v1_cuts $net] {
    lassign $cut x1 y1 x2 y2
    for {set i [expr {$x1 / $bin - 1}]} {$i <= $x1 / $bin + 1} {incr i} {
      for {set j [expr {$y1 / $bin - 1}]} {$j <= $y1 / $bin + 1} {incr j} {
        if {![dict exists $bins "$i,$j"]} {
          continue
        }
        foreach other [dict get $bins "$i,$j"] {
          lassign $other other_name ox1 oy1 ox2 oy2
          if {$other_name eq $name || ![dict exists $v1_against $other_name]} {
            continue
          }
          set dx [expr {max($ox1 - $x2, $x1 - $ox2)}]
          set dy [expr {max($oy1 - $y2, $y1 - $oy2)}]
          if {$dx > 0 && $dy > 0 && $dx * $dx + $dy * $dy < $corner_space * $corner_space} {
            set gx1 [expr {min($x2, $ox2)}]
            set gx2 [expr {max($x1, $ox1)}]
            set gy1 [expr {min($y2, $oy2)}]
            set gy2 [expr {max($y1, $oy1)}]
            puts $out "violation type: V1 corner-to-corner spacing"
            puts $out "\tsrcs: net:$name net:$other_name"
            puts $out [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer M2" \
              [expr {double($gx1) / $units}] [expr {double($gy1) / $units}] [expr {double($gx2) / $units}] [expr {double($gy2) / $units}]]
            incr pairs
          }
        }
      }
    }
  }
}
puts "eco check: $pairs pairs of V1 cuts nearer than 30 nm corner to corner"
close $out
puts "eco check: $kept markers inside the ECO's area naming an ECO net, $dropped others ([file tail $::env(CHECK_REPORT)])"
