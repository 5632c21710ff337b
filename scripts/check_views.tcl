# Boundary timing of one view

set role $::env(ROLE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set work $::env(WORK)
set model_sdc $views/doppler_tracker_model.sdc
set clock_ports {clk_samp clk_reg clk_tune}
set sram_masters {fakeregfile_128x64 fakeram7_256x32}

set failures 0
proc verdict {passed item text} {
  if {$passed} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

# Read the netlist's ports
set ports {}
set file [open $work/ports.txt]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    lappend ports [lindex $line 1] [lindex $line 0]
  }
}
close $file
puts "views: $role $corner, [expr {[llength $ports] / 2}] ports"

if {$role eq "model"} {
  # Read the abstract and the timing model
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef $views/doppler_tracker.lef
  read_liberty $views/doppler_tracker_$corner.lib
  set master [[ord::get_db] findMaster doppler_tracker]
  verdict [expr {$master ne "NULL"}] "abstract $corner" "LEF master doppler_tracker read with the model"
  set cells [get_lib_cells -quiet */doppler_tracker]
  verdict [expr {[llength $cells] == 1}] "model $corner cell" "[llength $cells] cell doppler_tracker in doppler_tracker_$corner.lib"
  if {[llength $cells] != 1} {
    exit 1
  }
  set cell_name [get_full_name [lindex $cells 0]]

  # Check every port against the model's pins
  set missing {}
  set wrong_direction {}
  foreach {port direction} $ports {
    set pin [get_lib_pins -quiet $cell_name/$port]
    if {[llength $pin] != 1} {
      lappend missing $port
    } elseif {[get_property $pin direction] ne $direction} {
      lappend wrong_direction "$port ([get_property $pin direction] against $direction)"
    }
  }
  verdict [expr {![llength $missing]}] "model $corner pins" \
    "[expr {[llength $ports] / 2 - [llength $missing]}] of [expr {[llength $ports] / 2}] netlist ports are pins of $cell_name[expr {[llength $missing] ? ", missing [lrange $missing 0 7]" : ""}]"
  verdict [expr {![llength $wrong_direction]}] "model $corner directions" \
    [expr {[llength $wrong_direction] ? "differ on [join [lrange $wrong_direction 0 7] {, }]" : "every pin as in the netlist"}]

  # Check the clock pins
  set not_clocks {}
  foreach clock $clock_ports {
    set pin [get_lib_pins -quiet $cell_name/$clock]
    if {[llength $pin] != 1 || ![get_property $pin is_clock]} {
      lappend not_clocks $clock
    }
  }
  verdict [expr {![llength $not_clocks]}] "model $corner clocks" \
    [expr {[llength $not_clocks] ? "not clock pins of the model: $not_clocks" : "$clock_ports are clock pins"}]

  # Time the wrapper around the model
  # The model holds no register for at_mean_arrival to find, so its port delays count from the
  # clock edge at the pin. Only required times and arrivals are compared, never slacks.
  read_verilog $work/wrapper.v
  link_design doppler_tracker_wrapper
  set ::clock_tree_built 1
  read_sdc $model_sdc
} else {
  # Load the routed block as the flow does for its views
  source flow/settings.tcl
  set lib_corner $corner
  set sdc_file $model_sdc
  source flow/load.tcl
  puts "views: [read_parasitics]"

  # Read the constraints again with the tree built, as the views were written
  set ::clock_tree_built 1
  read_sdc $sdc_file
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    puts "views: port delays of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
  }
}
puts "views: timing the ports"

# Read the min or max side of each clock edge's min:max pair
proc edge_figures {report side} {
  set values {}
  foreach {_ low high} [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $report] {
    lappend values [expr {$side eq "min" ? $low : $high}]
  }
  return $values
}

# Measure the delay behind a figure, clock insertion plus path, and whether it meets an SRAM
proc path_detail {port direction side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
  }
  set delay 0.0
  set sram 0
  foreach end $ends {
    set path [$end path]
    if {$direction eq "input"} {
      set inside [expr {[$end target_clk_delay] + [$end data_arrival_time] - [[$path start_path] arrival]}]
    } else {
      set inside [$end data_arrival_time]
    }
    set delay [expr {max($delay, [sta::time_sta_ui $inside])}]
    foreach pin [$path pins] {
      set instance [$pin instance]
      if {$instance ne "NULL" && [[$instance cell] name] in $::sram_masters} {
        set sram 1
      }
    }
  }
  return [list $delay $sram]
}

# Write the required times at the inputs and the arrivals at the outputs
set file [open $work/${role}_$corner.txt w]
set timed 0
set through_sram 0
foreach {port direction} $ports {
  if {$port in $clock_ports} {
    continue
  }
  set pin [get_ports $port]
  if {$direction eq "input"} {
    sta::redirect_string_begin
    report_required -digits 3 $pin
    set report [sta::redirect_string_end]
    set figures [list setup_required max hold_required min]
  } else {
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set report [sta::redirect_string_end]
    set figures [list max_arrival max min_arrival min]
  }
  foreach {quantity side} $figures {
    set values [edge_figures $report $side]
    if {![llength $values]} {
      continue
    }
    if {$quantity in {setup_required min_arrival}} {
      set value [tcl::mathfunc::min {*}$values]
    } else {
      set value [tcl::mathfunc::max {*}$values]
    }
    puts $file "$port $quantity $value"
    incr timed
    if {$role eq "flat"} {
      lassign [path_detail $port $direction $side] delay sram
      puts $file "inside $port $quantity $delay"
      if {$sram} {
        puts $file "sram $port $quantity"
        incr through_sram
      }
    }
  }
}
close $file
puts "views: wrote $timed figures to $work/${role}_$corner.txt"
if {$role eq "flat"} {
  puts "views: $through_sram figures pass through an SRAM"
}

if {$failures} {
  puts "views: $failures failed in the $role session at $corner"
  exit 1
}
puts "views: $role session at $corner done"
