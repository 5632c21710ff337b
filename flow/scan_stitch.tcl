# Scan chain stitch

source flow/settings.tcl
source flow/load.tcl

# Follow a clock net back to its port, through buffers and root gates
proc clock_port {net} {
  global ports
  if {[info exists ports($net)]} {
    return $ports($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set port [clock_port [[$inst findITerm A] getNet]]
    }
  }
  set ports($net) $port
  return $port
}

# Sort the scan flops by clock root
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] $inst
  }
}
dict for {port members} $flops {
  puts "scan stitch: [llength $members] flops on $port"
}

# Split a domain into vertical stripes of equal count, west to east
proc stripes {members count} {
  set sorted [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [$inst getLocation] 0]}]]
  set result {}
  set size [expr {double([llength $sorted]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {round($index * $size)}]
    set last [expr {round(($index + 1) * $size) - 1}]
    lappend result [lmap pair [lrange $sorted $first $last] {lindex $pair 0}]
  }
  return $result
}

# Order a stripe north up its west half and south down its east half, so that both ends lie near the south pins
proc snake {members} {
  set sorted [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [$inst getLocation] 0]}]]
  set half [expr {[llength $sorted] / 2}]
  set west [lsort -integer -index 1 [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {list [lindex $pair 0] [lindex [[lindex $pair 0] getLocation] 1]}]]
  set east [lsort -integer -decreasing -index 1 [lmap pair [lrange $sorted $half end] {list [lindex $pair 0] [lindex [[lindex $pair 0] getLocation] 1]}]]
  return [lmap pair [concat $west $east] {lindex $pair 0}]
}

# End each chain on a flop that is no synchronizer stage
# A stage ahead of the last must feed the next stage alone, and scan_out would be a second load.
proc safe_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set name [string map {\\ ""} [[lindex $chain $index] getName]]
    if {![string match {*/stage\[*} $name]} {
      return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
  }
  error "scan stitch: every flop of a chain is a synchronizer stage"
}

# Plan the chains: 16 on clk_samp, one on clk_reg and one on clk_tune
set plan {}
foreach stripe [stripes [dict get $flops clk_samp] 16] {
  lappend plan [safe_end [snake $stripe]]
}
lappend plan [safe_end [snake [dict get $flops clk_reg]]]
lappend plan [safe_end [snake [dict get $flops clk_tune]]]
set listed [llength [concat {*}$plan]]
set total [llength [concat {*}[dict values $flops]]]
if {$listed != $total} {
  error "scan stitch: $total scan flops, but only $listed on clk_samp, clk_reg and clk_tune"
}

# Pair the clk_samp stripes with the clk_samp chain pins from west to east
proc pin_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set samp_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend samp_chains [list $chain [pin_x "scan_in\[$chain\]"]]
}
set order [concat [lmap pair [lsort -integer -index 1 $samp_chains] {lindex $pair 0}] 16 17]

# Connect each chain from its scan_in through SI and QN to its scan_out
foreach chain $order members $plan {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    $in_term connect $net
  }
  foreach inst $members {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # Free the scan_out port from its tie cell and drive it from the last flop
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set old [$out_term getNet]
  $out_term disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie getITerms]] <= 3} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $out_term connect $net
  puts "scan stitch: chain $chain holds [llength $members] flops, last [[lindex $members end] getName]"
}

# Put a buffer at every data port, now that the scan ports are wired too.
# The clock ports, and the scan controls held by case analysis, are left to the tree and to repair.
buffer_ports -inputs -outputs

# Buffer the new long nets
estimate_parasitics -placement
repair_design

write_db $::env(STAGE_OUT)
puts "scan stitch: wrote $::env(STAGE_OUT)"
