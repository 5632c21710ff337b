# Hold buffers by class

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
puts "hold buffers: $::env(STAGE_IN)"

# List the pins that a hold buffer feeds, through any hold buffers after it
proc hold_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend found {*}[hold_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend found [[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found port
  }
  return $found
}

# Count the repair's hold buffers by the pins they serve
set counts [dict create shift 0 functional 0 both 0]
set cells 0
set area 0.0
set hold_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $size}]
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set hold_area [expr {$hold_area + $size}]
  set sinks [hold_sinks [[$inst findITerm Y] getNet]]
  if {![llength $sinks]} {
    error "hold buffers: [$inst getName] drives nothing"
  }
  set scan [llength [lsearch -all $sinks SI]]
  if {$scan == [llength $sinks]} {
    dict incr counts shift
  } elseif {$scan} {
    dict incr counts both
  } else {
    dict incr counts functional
  }
}
set total [expr {[dict get $counts shift] + [dict get $counts functional] + [dict get $counts both]}]
puts [format "hold buffers: %d, %d on shift paths only, %d on functional paths only, %d on both" \
  $total [dict get $counts shift] [dict get $counts functional] [dict get $counts both]]
puts [format "hold buffers: %.1f um2 of %.1f um2 in %d standard cells without fill and taps (%.2f%%)" \
  $hold_area $area $cells [expr {100.0 * $hold_area / $area}]]

# Count the scan links by whether both flops hang on one clock leaf
set links [dict create same 0 other 0]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "" || ![string match SDF* [[$driver getMaster] getName]]} {
    continue
  }
  if {[[$driver findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    dict incr links same
  } else {
    dict incr links other
  }
}
puts [format "scan links: %d between flops on one clock leaf, %d between two leaves" [dict get $links same] [dict get $links other]]

# Hold the shift-path count to a bound, where one is given
if {[info exists ::env(MAX_SHIFT)]} {
  if {[dict get $counts shift] + [dict get $counts both] > $::env(MAX_SHIFT)} {
    puts "FAIL hold buffers: [expr {[dict get $counts shift] + [dict get $counts both]}] serve shift paths, over $::env(MAX_SHIFT)"
    exit 1
  }
  puts "PASS hold buffers: [expr {[dict get $counts shift] + [dict get $counts both]}] serve shift paths, at most $::env(MAX_SHIFT)"
}
