# Supply feed points for static IR drop

set config signoff/doppler_tracker.common.toml
set feed_pitch 20.0
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top [expr {double([$die yMax]) / $dbu}]

# Find the centre line of each M7 strap
proc strap_centres {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

# Feed each strap where an M8 line of the same net crosses it, VDD and VSS lines alternating every half pitch
set lines {"\[power\]"}
foreach name {VDD VSS} first [list [expr {$feed_pitch / 4}] [expr {3 * $feed_pitch / 4}]] {
  set points {}
  foreach x [strap_centres [$block findNet $name]] {
    for {set y $first} {$y < $top} {set y [expr {$y + $feed_pitch}]} {
      lappend points [format {["M7", %.3f, %.3f]} $x $y]
    }
  }
  puts "feed points: [llength $points] on $name"
  lappend lines "sources.$name = \["
  foreach point $points {
    lappend lines "  $point,"
  }
  lappend lines "\]"
}

# Replace the power table of the configuration
set file [open $config]
set text [read $file]
close $file
set start [string first "\n\[power\]\n" $text]
if {$start < 0} {
  error "feed points: $config has no \[power\] table"
}
set end [string first "\n\n" $text [expr {$start + 1}]]
if {$end < 0} {
  set end [string length $text]
}
set text "[string range $text 0 $start][join $lines \n][string range $text $end end]"
set file [open $config w]
puts -nonewline $file $text
close $file
puts "feed points: wrote $config"
