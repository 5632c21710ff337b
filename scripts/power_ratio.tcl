# Link-down power ratio and gated share

set failures 0

proc fail {message} {
  global failures
  puts "power ratio: FAIL, $message"
  incr failures
}

# Read the typical-corner libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Read the design and the functional constraints
read_db $::env(POWER_DB)
read_sdc constraints/func.sdc
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power ratio: parasitics from $::env(POWER_SPEF)"
} else {
  puts "power ratio: no parasitics given, so switching power counts pin capacitance only"
}

# Find the SRAMs
set macros {}
foreach cell [get_cells *] {
  set lib_cell [get_lib_cells -of_objects $cell]
  if {$lib_cell ne "NULL" && [get_property $lib_cell is_memory]} {
    lappend macros $cell
  }
}
puts "power ratio: [llength $macros] SRAMs left out of standard-cell power"
if {[llength $macros] != 9} {
  fail "[llength $macros] SRAMs found, nine expected"
}

# Follow a clock net back to its port, noting a root gate on the way
proc clock_root {net} {
  global roots
  set name [get_full_name $net]
  if {[info exists roots($name)]} {
    return $roots($name)
  }
  set root [list "" ""]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set root [list [get_full_name $port] ""]
    }
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[string match ICG* [get_name $lib_cell]]} {
      set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
      set root [list [lindex [clock_root [get_nets -of_objects $clock_pin]] 0] [get_full_name $cell]]
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set input [get_pins -of_objects $cell -filter "direction==input"]
      set root [clock_root [get_nets -of_objects $input]]
    }
  }
  set roots($name) $root
  return $root
}

# Count the clk_samp flops behind each root gate
set gated_limit 95.0
set gates {u_gate_lanes/u_icg u_gate_search/u_icg u_gate_loop/u_icg}
foreach gate [concat $gates [list ""]] {
  set flops($gate) 0
}
set total 0
set untraced 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    continue
  }
  lassign [clock_root [get_nets -of_objects $pin]] port gate
  if {$port eq ""} {
    incr untraced
  }
  if {$port ne "clk_samp"} {
    continue
  }
  incr total
  if {![info exists flops($gate)]} {
    fail "flop [get_full_name $cell] is behind an unexpected gate $gate"
    set flops($gate) 0
  }
  incr flops($gate)
}
foreach gate $gates {
  puts [format "power ratio: %-14s %6d clk_samp flops" [lindex [split $gate /] 0] $flops($gate)]
}
puts [format "power ratio: %-14s %6d clk_samp flops" "ungated leaf" $flops()]
if {$untraced > 0} {
  fail "$untraced flops have a clock that cannot be traced to a port"
}
if {$total == 0} {
  fail "no flop traced to clk_samp"
  set gated_share 0.0
} else {
  set gated_share [expr {100.0 * ($total - $flops()) / $total}]
}
puts [format "power ratio: gated share %.2f%% of %d clk_samp flops (limit %.0f%%)" $gated_share $total $gated_limit]
if {$gated_share < $gated_limit} {
  fail "gated share below $gated_limit%"
}

# Annotate one run and return its standard-cell power as internal, switching, leakage and total
set scope power_dump/bench/dut
set annotated_limit 99.0
proc standard_cell_power {run file} {
  global scope annotated_limit macros
  if {![file exists $file]} {
    fail "no activity file $file"
    return {0 0 0 0}
  }
  read_vcd -scope $scope $file
  sta::with_output_to_variable annotation {
    report_activity_annotation
  }
  set annotated 0
  set unannotated 0
  regexp -line {^vcd\s+(\d+)} $annotation -> annotated
  regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
  set pins [expr {$annotated + $unannotated}]
  set share [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
  puts [format "power ratio: %s activity annotates %d of %d pins, %.2f%% (limit %.0f%%)" \
          $run $annotated $pins $share $annotated_limit]
  if {$share < $annotated_limit} {
    fail "$run activity annotates too few pins"
  }

  report_power
  set scene [sta::cmd_scene]
  set power [lrange [sta::design_power $scene] 0 3]
  foreach macro $macros {
    set macro_power [sta::instance_power $macro $scene]
    set power [lmap total $power part $macro_power {expr {$total - $part}}]
  }
  lassign $power internal switching leakage total
  puts [format "power ratio: %s standard cells %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" \
          $run [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]
  return $power
}

# Measure both runs
puts "power ratio: reading $::env(WORKLOAD_VCD)"
set workload [standard_cell_power workload $::env(WORKLOAD_VCD)]
puts "power ratio: reading $::env(IDLE_VCD)"
set idle [standard_cell_power idle $::env(IDLE_VCD)]

# Compare the link-down power with full load
set ratio_limit 0.15
set workload_total [lindex $workload 3]
set idle_total [lindex $idle 3]
if {$workload_total <= 0.0} {
  fail "no workload power"
  set ratio 1.0
} else {
  set ratio [expr {$idle_total / $workload_total}]
}
puts [format "power ratio: link-down %.3f mW against %.3f mW at full load, ratio %.3f (limit %.2f)" \
        [expr {1e3 * $idle_total}] [expr {1e3 * $workload_total}] $ratio $ratio_limit]
if {$ratio > $ratio_limit} {
  fail "link-down ratio $ratio above $ratio_limit"
}

if {$failures > 0} {
  puts "power ratio: FAIL"
  exit 1
}
puts "power ratio: PASS"
