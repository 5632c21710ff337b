# Gated share of clk_samp flops

set limit 95.0
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
puts "gated share: read $::env(STAGE_IN)"

# Follow a clock net back to its port, noting any root gate on the way
proc clock_source {net} {
  global sources
  if {[info exists sources($net)]} {
    return $sources($net)
  }
  set result [list "" ""]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list [$bterm getName] ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lassign [clock_source [[$inst findITerm CLK] getNet]] port gate
      set result [list $port [$inst getName]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set result [clock_source [[$inst findITerm A] getNet]]
    }
  }
  set sources($net) $result
  return $result
}

# Count the flops on clk_samp and those behind a root gate
set total 0
set gated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    continue
  }
  lassign [clock_source $clock] port gate
  if {$port ne "clk_samp"} {
    continue
  }
  incr total
  if {[string match u_gate_*/u_icg $gate]} {
    incr gated
    dict incr per_gate $gate
  }
}
if {$total == 0} {
  puts "gated share: FAIL, no flop traced to clk_samp"
  exit 1
}
dict for {gate count} $per_gate {
  puts "gated share: $gate clocks $count flops"
}
set share [expr {100.0 * $gated / $total}]
puts [format "gated share: %d of %d clk_samp flops behind a root gate, %.2f%% (limit %.0f%%)" $gated $total $share $limit]
if {$share < $limit} {
  puts "gated share: FAIL"
  exit 1
}
puts "gated share: PASS"
