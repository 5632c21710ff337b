# Floorplan and scan check

# Targets
set target_utilization 0.53
set utilization_tolerance 0.005
set target_aspect_ratio 1.4
set aspect_tolerance 0.01
set allowed_orientations {R0 MY}
set allowed_bottom_layers {M1 M2}
set target_top_layer M7
set target_chains 18

set settings_file flow/settings.tcl
if {[info exists ::env(SETTINGS)]} {
  set settings_file $::env(SETTINGS)
}
source $settings_file
puts "check: settings from $settings_file"

set failures 0
proc verdict {passed item text} {
  if {$passed} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

# Open a database of its own, from an .odb or from a DEF with the platform's LEFs
proc open_block {path} {
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".def"} {
    set lefs [list $::platform_dir/lef/asap7_tech_1x_201209.lef $::platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
    foreach macro $::macro_masters {
      lappend lefs $::platform_dir/lef/$macro.lef
    }
    foreach lef $lefs {
      odb::read_lef $db $lef
    }
    odb::read_def [lindex [$db getTechs] 0] $path
  } else {
    odb::read_db $db $path
  }
  set block [[$db getChip] getBlock]
  puts "check: read $path ([llength [$block getInsts]] instances)"
  return $block
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Check the floorplan's outline and utilization
set floorplan [open_block $::env(FLOORPLAN)]
set core [$floorplan getCoreArea]
set core_width [microns $floorplan [$core dx]]
set core_height [microns $floorplan [$core dy]]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[string match CORE_* [$master getType]] && [$master getType] ne "CORE"} {
    continue
  }
  set used [expr {$used + [microns $floorplan [$master getWidth]] * [microns $floorplan [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "%.2f%% at floorplan, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
set aspect_ratio [expr {$core_width / $core_height}]
verdict [expr {abs($aspect_ratio - $target_aspect_ratio) <= $aspect_tolerance}] aspect_ratio \
  [format "core %.3f x %.3f um, %.3f:1, target %.1f:1 wide east-west" $core_width $core_height $aspect_ratio $target_aspect_ratio]

# Check the placed design
set placed [open_block $::env(PLACED)]
set die [$placed getDieArea]
set core [$placed getCoreArea]
set dbu [$placed getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]

# Check the SRAMs: south row, orientation, keep-out
set macros {}
foreach inst [$placed getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 9}] macro_count "[llength $macros] SRAMs"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  verdict [expr {[$box yMin] == [$core yMin]}] macro_row/$name \
    [format "south edge at %.3f um, core edge at %.3f um" [microns $placed [$box yMin]] [microns $placed [$core yMin]]]
  verdict [expr {[$inst getOrient] in $allowed_orientations}] macro_orientation/$name "[$inst getOrient]"

  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  set covered 0
  foreach blockage [$placed getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      set covered 1
    }
  }
  set rows_inside 0
  foreach row [$placed getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
      incr rows_inside
    }
  }
  verdict [expr {$halo > 0 && $covered && $rows_inside == 0}] keep_out/$name \
    [format "%.2f um halo, blockage %s, %d rows inside" $macro_halo [expr {$covered ? "present" : "missing"}] $rows_inside]
}

# Check each pin's side
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set quarter [expr {[$die dy] / 4.0}]
set rules {
  {clk_samp in_data* in_valid} west middle
  {rst_samp_n} west any
  {out_data* out_valid} east middle
  {clk_reg rst_reg_n reg_*} north west_half
  {clk_tune rst_tune_n laser_*} north east_half
  {scan_* test_mode} south between_macros
}
set misplaced {}
foreach bterm [$placed getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced "$name has no pin"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set expected ""
  foreach {patterns rule_side where} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $rule_side
        set place $where
        break
      }
    }
    if {$expected ne ""} {
      break
    }
  }
  if {$expected eq ""} {
    lappend misplaced "$name has no rule"
    continue
  }
  switch $place {
    middle {
      set ok [expr {abs($y - $middle_y) <= $quarter}]
    }
    west_half {
      set ok [expr {$x < $centre_x}]
    }
    east_half {
      set ok [expr {$x > $centre_x}]
    }
    between_macros {
      set ok 1
      foreach inst $macros {
        set macro_box [$inst getBBox]
        if {$x >= [$macro_box xMin] && $x <= [$macro_box xMax]} {
          set ok 0
        }
      }
    }
    default {
      set ok 1
    }
  }
  if {$side ne $expected || !$ok} {
    lappend misplaced [format "%s on the %s edge at %.2f %.2f um, wanted %s %s" $name $side \
      [expr {$x / $dbu}] [expr {$y / $dbu}] $expected $place]
  }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] pins misplaced"
foreach line [lrange $misplaced 0 9] {
  puts "  $line"
}

# Check the routing layers of the flow
lassign $signal_layers bottom top
verdict [expr {$bottom in $allowed_bottom_layers && $top eq $target_top_layer}] routing_layers \
  "signals on $bottom to $top"

# Trace every scan chain from its scan_in to its scan_out, through any buffers on the way
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[sinks $output]
      }
    } else {
      lappend found [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list bterm $bterm]
    }
  }
  return $found
}
# Follow a clock net up through buffers to its root gate or port
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      return [clock_root [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

set chains 0
set bad_ends {}
set on_chain {}
set split_leaves {}
set crossing_chains {}
set scan_flops 0
foreach inst [$placed getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$placed findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set complete 0
  set leaves {}
  set roots {}
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next "NULL"
    foreach pair [sinks $net] {
      lassign $pair kind sink
      if {$kind eq "bterm"} {
        if {[$sink getName] eq "scan_out\[$chain\]"} {
          set complete 1
        }
        continue
      }
      set inst [$sink getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$sink getMTerm] getName] eq "SI"} {
        set next [[$inst findITerm QN] getNet]
        set last [string map {\\ ""} [$inst getName]]
        set leaf [[$inst findITerm CLK] getNet]
        if {[lindex $leaves end] ne $leaf} {
          lappend leaves $leaf
          set root [clock_root $leaf]
          if {[lindex $roots end] ne $root} {
            lappend roots $root
          }
        }
        incr length
        dict set on_chain [$inst getName] 1
      }
    }
    if {$complete || $next eq "NULL"} {
      break
    }
    set net $next
  }
  if {$complete && $length > 0} {
    incr chains
    puts "check: chain $chain holds $length flops on [llength [lsort -unique $leaves]] clock leaves under [join $roots {, }]"
    if {[llength [lsort -unique $leaves]] != [llength $leaves]} {
      lappend split_leaves $chain
    }
    if {[llength $roots] > 2 || [llength [lsort -unique $roots]] != [llength $roots]} {
      lappend crossing_chains $chain
    }
    if {[string match {*/stage\[*} $last]} {
      lappend bad_ends $last
    }
  }
}
verdict [expr {$chains == $target_chains}] scan_chains "$chains of $target_chains chains stitched from scan_in to scan_out"
verdict [expr {[llength $bad_ends] == 0}] chain_ends "[llength $bad_ends] chains end on a synchronizer stage [lrange $bad_ends 0 2]"

# Judge the chain order only once the clock tree exists, since the chains are reordered by leaf after it
set tree_built 0
foreach inst [$placed getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
if {$tree_built} {
  verdict [expr {[llength $split_leaves] == 0}] chain_leaves \
    "[llength $split_leaves] chains visit a clock leaf more than once [lrange $split_leaves 0 5]"
  verdict [expr {[llength $crossing_chains] == 0}] chain_regions \
    "[llength $crossing_chains] chains cross between clock roots more than once [lrange $crossing_chains 0 5]"
} else {
  puts "SKIP chain_leaves, chain_regions: no clock tree in this database, so the chain order is not judged"
}
set loose [expr {$scan_flops - [dict size $on_chain]}]
verdict [expr {$scan_flops > 0 && $loose == 0}] scan_flops "$scan_flops scan flops, $loose on no chain"

if {$failures} {
  puts "check: FAILED, $failures items"
  exit 1
}
puts "check: passed"
