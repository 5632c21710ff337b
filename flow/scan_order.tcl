# Scan chain order by clock leaf

source flow/settings.tcl
source flow/load.tcl
source flow/clock_regions.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
estimate_parasitics -placement
sta::worst_slack_cmd max

# Find each chain's head net and tail pin at its port buffers
set heads {}
set tails {}
for {set chain 0} {$chain < 18} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$head getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set head [[$inst findITerm Y] getNet]
    }
  }
  set tail ""
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set tail [$inst findITerm A]
    }
  }
  if {$tail eq ""} {
    error "scan order: scan_out\[$chain\] has no port buffer"
  }
  lappend heads $head
  lappend tails $tail
}
set port_buffers [lmap tail $tails {[$tail getInst] getName}]
foreach head $heads {
  foreach iterm [$head getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}

# Unstitch the chains
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
    [$inst findITerm SI] disconnect
  }
}
foreach tail $tails {
  $tail disconnect
}

# Remove the buffers that served only the old chains
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst getName] in $port_buffers} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} {
      continue
    }
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    }
  }
}
puts "scan order: removed $removed buffers of the old chains"

# Group the flops by domain, region and leaf
set domain_of {ungated clk_samp lanes clk_samp search clk_samp loop clk_samp clk_reg clk_reg clk_tune clk_tune}
set dbu [$block getDbUnitsPerMicron]
set leaves [dict create]
foreach inst $flops {
  set leaf [[$inst findITerm CLK] getNet]
  set region [clock_region $leaf]
  if {![dict exists $domain_of $region]} {
    error "scan order: [$inst getName] is on no known clock region ($region)"
  }
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  dict lappend leaves [list [dict get $domain_of $region] $region [$leaf getName]] [list $inst $arrival]
}

# Summarize each leaf: location, mean arrival, members
proc leaf_summary {key members} {
  set x 0.0
  set y 0.0
  set arrival 0.0
  foreach member $members {
    lassign $member inst time
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
    set arrival [expr {$arrival + $time}]
  }
  set count [llength $members]
  return [list $key [expr {$x / $count}] [expr {$y / $count}] [expr {$arrival / $count}] [lmap member $members {lindex $member 0}]]
}
set summaries {}
dict for {key members} $leaves {
  lappend summaries [leaf_summary $key $members]
}

# Order a region's leaves in a snake of vertical stripes, west to east
proc snake_leaves {summaries stripe_width} {
  set stripes [dict create]
  foreach summary $summaries {
    dict lappend stripes [expr {int([lindex $summary 1] / $stripe_width)}] $summary
  }
  set order {}
  set north 1
  foreach stripe [lsort -integer [dict keys $stripes]] {
    set sorted [lsort -real -index 2 [dict get $stripes $stripe]]
    if {!$north} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set north [expr {!$north}]
  }
  return $order
}

# Lay the clk_samp regions end to end and cut them into 16 chains of equal length.
# A chain then crosses from one region to the next at most once where the cut falls inside.
set stripe_width [expr {30.0 * $dbu}]
set sequence {}
foreach region {search lanes loop ungated} {
  set members [lsearch -all -inline -index {0 1} $summaries $region]
  foreach summary [snake_leaves $members $stripe_width] {
    foreach inst [lindex $summary 4] {
      lappend sequence [list $inst [lindex $summary 0]]
    }
  }
}
set pieces {}
set size [expr {double([llength $sequence]) / 16}]
for {set index 0} {$index < 16} {incr index} {
  lappend pieces [lrange $sequence [expr {round($index * $size)}] [expr {round(($index + 1) * $size) - 1}]]
}
foreach domain {clk_reg clk_tune} {
  set piece {}
  foreach summary [snake_leaves [lsearch -all -inline -index {0 0} $summaries $domain] $stripe_width] {
    foreach inst [lindex $summary 4] {
      lappend piece [list $inst [lindex $summary 0]]
    }
  }
  lappend pieces $piece
}

# Order one chain: region by region in the sequence's order, each region's leaves from the latest
# clock arrival to the earliest, so that every step to a new leaf launches no earlier than it captures.
# Within a leaf the flops follow their nearest neighbour.
proc order_chain {piece summaries start_x start_y} {
  set regions {}
  set groups [dict create]
  foreach entry $piece {
    lassign $entry inst key
    set region [lindex $key 1]
    if {$region ni $regions} {
      lappend regions $region
    }
    dict lappend groups $key $inst
  }
  set chain {}
  set x $start_x
  set y $start_y
  foreach region $regions {
    set keys {}
    dict for {key members} $groups {
      if {[lindex $key 1] eq $region} {
        set summary [lsearch -inline -index 0 $summaries $key]
        lappend keys [list $key [lindex $summary 3]]
      }
    }
    foreach pair [lsort -real -decreasing -index 1 $keys] {
      set left [dict get $groups [lindex $pair 0]]
      while {[llength $left]} {
        set best 0
        set best_distance ""
        for {set index 0} {$index < [llength $left]} {incr index} {
          lassign [[lindex $left $index] getLocation] inst_x inst_y
          set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend chain $inst
        lassign [$inst getLocation] x y
      }
    }
  }
  return $chain
}

# End each chain on a flop that is no synchronizer stage
# A stage ahead of the last must feed the next stage alone, and scan_out would be a second load.
# The chain is cut into runs of one clock leaf. The last run that holds a flop of another kind ends
# the chain, with that flop last, so that every leaf stays one run: run full_513c366 moved the flop
# alone behind the ungated region's synchronizer leaves, and chain 9 visited its leaf twice. Runs
# of synchronizer stages that it passes keep their order; the step from the last of them into the
# moved run is the one step from an earlier clock arrival to a later one, and hold repair sees it.
proc is_sync_stage {inst} {
  return [string match {*/stage\[*} [string map {\\ ""} [$inst getName]]]
}
proc safe_end {chain} {
  set runs {}
  set run {}
  set leaf ""
  foreach inst $chain {
    set inst_leaf [[$inst findITerm CLK] getNet]
    if {[llength $run] && $inst_leaf ne $leaf} {
      lappend runs $run
      set run {}
    }
    lappend run $inst
    set leaf $inst_leaf
  }
  lappend runs $run
  for {set index [expr {[llength $runs] - 1}]} {$index >= 0} {incr index -1} {
    set run [lindex $runs $index]
    for {set member [expr {[llength $run] - 1}]} {$member >= 0} {incr member -1} {
      if {![is_sync_stage [lindex $run $member]]} {
        break
      }
    }
    if {$member >= 0} {
      break
    }
  }
  if {$index < 0} {
    error "scan order: every flop of a chain is a synchronizer stage"
  }
  set last_region [clock_region [[[lindex $chain end] findITerm CLK] getNet]]
  if {[clock_region [[[lindex $run 0] findITerm CLK] getNet]] ne $last_region} {
    error "scan order: a chain's last region, $last_region, holds only synchronizer stages"
  }
  set run [concat [lreplace $run $member $member] [list [lindex $run $member]]]
  return [concat {*}[lreplace $runs $index $index] $run]
}

# Pair the clk_samp pieces with the clk_samp chain pins from west to east, by the pieces' mean x
proc pin_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set samp_pins [lsort -integer -index 1 [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} \
  {list $chain [lindex [pin_location "scan_in\[$chain\]"] 0]}]]
set samp_pieces {}
for {set index 0} {$index < 16} {incr index} {
  set sum 0.0
  foreach entry [lindex $pieces $index] {
    set sum [expr {$sum + [lindex [[lindex $entry 0] getLocation] 0]}]
  }
  lappend samp_pieces [list $index [expr {$sum / [llength [lindex $pieces $index]]}]]
}
set assignment {}
foreach pin [lrange $samp_pins 0 end] piece [lsort -real -index 1 $samp_pieces] {
  lappend assignment [lindex $pin 0] [lindex $piece 0]
}
lappend assignment 16 16 17 17

# Stitch each chain from its head net through SI and QN to its tail
set flop_count 0
foreach {chain index} $assignment {
  lassign [pin_location "scan_in\[$chain\]"] start_x start_y
  set members [safe_end [order_chain [lindex $pieces $index] $summaries $start_x $start_y]]
  set net [lindex $heads $chain]
  set crossings 0
  set leaf_steps 0
  set previous ""
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $previous ne $leaf} {
      incr leaf_steps
      if {[clock_region $previous] ne [clock_region $leaf]} {
        incr crossings
      }
    }
    set previous $leaf
  }
  [lindex $tails $chain] connect $net
  incr flop_count [llength $members]
  puts "scan order: chain $chain holds [llength $members] flops on [clock_region $previous], $leaf_steps leaf changes, $crossings region crossings"
}
if {$flop_count != [llength $flops]} {
  error "scan order: [llength $flops] scan flops, $flop_count on chains"
}

# Buffer the new long nets
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(STAGE_OUT)
puts "scan order: wrote $::env(STAGE_OUT)"
