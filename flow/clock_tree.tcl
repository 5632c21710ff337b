# Clock trees under the root gates

source flow/settings.tcl
source flow/load.tcl
source flow/clock_regions.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# Give the ungated leaf a tap of its own beside the root gates.
# The tree builder skips a net driven by one of its own buffer types, so the tap is a different cell.
set trunk_end [[[$block findInst u_gate_lanes/u_icg] findITerm CLK] getNet]
set leaf_pins {}
foreach iterm [$trunk_end getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
set leaf_tap [insert_buffer -buffer_cell $leaf_tap_buffer -net [get_nets [$trunk_end getName]] -load_pins $leaf_pins \
  -location [list $centre_x [expr {$centre_y + 0.81}]] -buffer_name clk_ungated_tap -net_name clk_ungated]
set leaf_tap [get_full_name $leaf_tap]
puts "clock tree: [llength $leaf_pins] ungated flops moved to the tap $leaf_tap"

# Take the SRAM clock pins off the search tree until the tree is built
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $sram_pins] SRAM clock pins taken off the tree"

# Build one tree under each root gate, one on the ungated leaf and one on each port clock
set tree_nets {}
foreach pin [list u_gate_lanes/u_icg/GCLK u_gate_search/u_icg/GCLK u_gate_loop/u_icg/GCLK $leaf_tap/Y] {
  lappend tree_nets [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
}
foreach port {clk_reg clk_tune} {
  lappend tree_nets [[$block findBTerm $port] getNet]
}
set tree_nets [lmap net $tree_nets {$net getName}]
puts "clock tree: trees on $tree_nets"
clock_tree_synthesis -clk_nets $tree_nets \
  -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the search tree's leaf buffers, those that drive flops directly
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [clock_region $output] ne "search"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      lappend leaves $inst
      break
    }
  }
}
puts "clock tree: [llength $leaves] leaf buffers in the search tree"

# Hang each SRAM's clock pins on a buffer of its own, a sibling of the nearest search leaf.
# The sibling shares the leaf's input, so the SRAM is clocked at the region's flop latency.
set sram_masters [dict create]
foreach iterm $sram_pins {
  dict lappend sram_masters [[$iterm getInst] getName] $iterm
}
set db [ord::get_db]
set sram_buffer_master [$db findMaster $sram_leaf_buffer]
set index 0
set sram_buffers {}
dict for {name iterms} $sram_masters {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]

  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  set buffer [odb::dbInst_create $block $sram_buffer_master clk_sram_buffer_$index]
  lappend sram_buffers $buffer
  set output [odb::dbNet_create $block clk_sram_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }

  # Stand the buffer just outside the macro halo, level with its pins
  set macro_box [[$block findInst $name] getBBox]
  set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - $halo - [$sram_buffer_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on clk_sram_%d, beside leaf %s %.1f um away" $name $index [$nearest getName] [expr {double($best) / $dbu}]]
  incr index
}
global_connect

# Legalize the new buffers before measuring
detailed_placement
estimate_parasitics -placement

set sinks [clock_sinks]

# Give clock pins whose slew is over the limit a buffer of their own beside them, a sibling of their driver.
# A few ungated flops sit far from the centre, such as the reset synchronizer by its pin.
sta::worst_slack_cmd max
set slow {}
foreach sink $sinks {
  set pin [get_pins [lindex $sink 1]]
  if {[regexp {/(r|w)?clk$} [lindex $sink 1]]} {
    continue
  }
  if {[get_property $pin slew_max] > $clock_sink_slew_limit} {
    set iterm [[$block findInst [file dirname [lindex $sink 1]]] findITerm [file tail [lindex $sink 1]]]
    dict lappend slow [[$iterm getNet] getName] $iterm
  }
}
# The slow pins of one net are split into groups by location first: a buffer at the centre of
# pins 110 um apart leaves the far one at the end of a long wire (the reset synchronizer's last
# stage read 110.7 ps at TT in the first sign-off for that reason).
proc slew_groups {iterms radius} {
  set groups {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_x group_y members
      if {abs($pin_x - $group_x) + abs($pin_y - $group_y) <= $radius} {
        lappend members $iterm
        lset groups $i [list $group_x $group_y $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $pin_x $pin_y [list $iterm]]
    }
  }
  return [lmap group $groups {lindex $group 2}]
}
set sink_buffer_master [$db findMaster $sink_slew_buffer]
set index 0
set slew_groups {}
dict for {name iterms} $slow {
  foreach group [slew_groups $iterms [expr {round($slew_group_radius * $dbu)}]] {
    lappend slew_groups $name $group
  }
}
foreach {name iterms} $slew_groups {
  set net [$block findNet $name]
  set source $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set source [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  set buffer [odb::dbInst_create $block $sink_buffer_master clk_slew_buffer_$index]
  set output [odb::dbNet_create $block clk_slew_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "clock tree: [llength $iterms] clock pins on $name over the slew limit, moved to clk_slew_buffer_$index beside them"
  incr index
}
if {$index} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Split every tree net of a level whose slew at SS is over the tree's own target, once in each region.
# Each load group of such a net gets a buffer beside it, and every net of that level in the region is
# split alike, so the region's sinks stay at one depth and the balancing below sees one latency.
proc tree_levels {root} {
  set levels [dict create]
  set current [list $root]
  set depth 0
  while {[llength $current]} {
    set next {}
    foreach net $current {
      dict lappend levels $depth $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set current $next
    incr depth
  }
  return $levels
}
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}
proc load_groups {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {concat [list $iterm] [lrange [$iterm getAvgXY] 1 2]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [load_groups [lrange $sorted $half end] $size]]
}
set roots [dict create]
foreach {region pin} [list lanes u_gate_lanes/u_icg/GCLK search u_gate_search/u_icg/GCLK loop u_gate_loop/u_icg/GCLK \
    ungated $leaf_tap/Y] {
  dict set roots $region [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
}
foreach port {clk_reg clk_tune} {
  dict set roots $port [[$block findBTerm $port] getNet]
}
set split_count 0
set split_regions {}
for {set round 0} {$round < 3} {incr round} {
  sta::worst_slack_cmd max
  set splits {}
  dict for {region root} $roots {
    if {$region in $split_regions} {
      continue
    }
    dict for {depth nets} [tree_levels $root] {
      set worst 0.0
      foreach net $nets {
        set worst [expr {max($worst, [net_slew $net])}]
      }
      if {$worst > $tree_slew_target} {
        lappend splits $region $depth $worst $nets
        lappend split_regions $region
        break
      }
    }
  }
  if {![llength $splits]} {
    break
  }
  foreach {region depth worst nets} $splits {
    set groups 0
    foreach net $nets {
      set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
      foreach group [load_groups $loads $split_fanout] {
        set x 0.0
        set y 0.0
        foreach iterm $group {
          lassign [$iterm getAvgXY] found pin_x pin_y
          set x [expr {$x + double($pin_x) / [llength $group] / $dbu}]
          set y [expr {$y + double($pin_y) / [llength $group] / $dbu}]
        }
        insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [get_nets [$net getName]] \
          -load_pins [get_pins [lmap iterm $group {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]] \
          -location [list $x $y] -buffer_name clk_split_buffer_$split_count -net_name clk_split_$split_count
        incr split_count
        incr groups
      }
    }
    puts [format "clock tree: %s level %d reads %.1f ps over %.0f, %d nets split into %d groups" \
      $region $depth $worst $tree_slew_target [llength $nets] $groups]
  }
  detailed_placement
  estimate_parasitics -placement
}

# Delay a leaf whose pins are far early against its region's flops
proc leaf_offsets {buffers sinks} {
  set arrivals [sink_arrivals $sinks]
  set means [dict create]
  dict for {region entries} $arrivals {
    set flops [lsearch -all -inline -not -regexp -index 1 $entries {/(r|w)?clk$}]
    dict set means $region [lindex [latency_summary $flops] 1]
  }
  set offsets {}
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    set latest -1e9
    set earliest 1e9
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
      }
    }
    set mean [dict get $means [clock_region $output]]
    lappend offsets [list [expr {$latest - $mean}] [expr {$earliest - $mean}]]
  }
  return $offsets
}
set hung {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]] || [regexp {^clk_(sram|slew)_buffer_} [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [clock_region $output] ni {lanes search loop ungated}} {
    continue
  }
  foreach iterm [$output getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend hung $inst
      break
    }
  }
}
set early_leaves {}
foreach buffer $hung offsets [leaf_offsets $hung $sinks] {
  set early [lindex $offsets 1]
  if {$early < -$branch_trim_limit} {
    lappend early_leaves [list $buffer $early]
  }
}
foreach entry $early_leaves {
  lassign $entry buffer early
  set index [lsearch $early_leaves $entry]
  lassign [$buffer getLocation] x y
  insert_buffer -buffer_cell $balance_small_buffer -net [get_nets [[[$buffer findITerm A] getNet] getName]] \
    -load_pins [get_pins [$buffer getName]/A] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clk_branch_delay_$index -net_name clk_branch_delayed_$index
  puts [format "clock tree: %s is %.1f ps early against its region's mean, delayed by clk_branch_delay_%d" [$buffer getName] [expr {-$early}] $index]
}
if {[llength $early_leaves]} {
  detailed_placement
  estimate_parasitics -placement
}

# Balance the regions and the ungated leaf to the deepest mean latency.
# The target stays at the first round's deepest mean, so that a small overshoot is not chased.
# Delay goes in ahead of each tree's first buffers: after the gate's output, or before the leaf tap.
proc front_pins {driver} {
  set inst [[ord::get_db_block] findInst [file dirname $driver]]
  set pins {}
  foreach iterm [[[$inst findITerm [file tail $driver]] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}
set fronts [dict create lanes [front_pins u_gate_lanes/u_icg/GCLK] search [front_pins u_gate_search/u_icg/GCLK] \
  loop [front_pins u_gate_loop/u_icg/GCLK] ungated [list $leaf_tap/A]]
set added [dict create]
set target ""
for {set round 0} {$round < 24} {incr round} {
  set arrivals [sink_arrivals $sinks]
  set means [dict create]
  dict for {region pins} $fronts {
    dict set means $region [lindex [latency_summary [dict get $arrivals $region]] 1]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts [format "clock tree: balance round %d, mean latency %s" $round \
    [join [lmap {region mean} $means {format "%s %.1f" $region $mean}] ", "]]

  set inserted 0
  dict for {region pins} $fronts {
    set short [expr {$target - [dict get $means $region]}]
    if {$short < $balance_tolerance} {
      continue
    }
    set first [lindex $pins 0]
    set net [[[$block findInst [file dirname $first]] findITerm [file tail $first]] getNet]
    lassign [[[$block findInst [file dirname $first]] findITerm [file tail $first]] getAvgXY] found x y
    set cell [expr {$short > 2 * $balance_tolerance + 10 ? $balance_buffer : $balance_small_buffer}]
    set count [expr {[dict exists $added $region] ? [dict get $added $region] : 0}]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins [get_pins $pins] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clk_${region}_delay_$count -net_name clk_${region}_delayed_$count
    dict set added $region [expr {$count + 1}]
    incr inserted
    puts [format "clock tree: %s is %.1f ps short, added %s" $region $short $cell]
  }
  if {!$inserted} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
dict for {region count} $added {
  puts "clock tree: $count delay buffers at the root of $region"
}

# Legalize and report the latencies
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
set arrivals [sink_arrivals $sinks]
set all {}
foreach region {ungated lanes search loop} {
  lassign [latency_summary [dict get $arrivals $region]] minimum mean maximum count
  puts [format "clock tree: %-8s %5d sinks, latency min %.1f mean %.1f max %.1f ps" $region $count $minimum $mean $maximum]
  lappend all $minimum $maximum
}
puts [format "clock tree: clk_samp skew across the regions and the ungated leaf %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
foreach gate {u_gate_lanes u_gate_search u_gate_loop} {
  puts [format "clock tree: trunk to %s %.1f ps" $gate [get_property [get_pins $gate/u_icg/CLK] arrival_max_rise]]
}

write_db $::env(STAGE_OUT)
puts "clock tree: wrote $::env(STAGE_OUT)"
