# Root gates and clock trunk

source flow/settings.tcl
source flow/load.tcl
set dbu [$block getDbUnitsPerMicron]

# Put a cell on the row that holds a point, in the row's orientation
proc place_on_row {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set site [[$row getSite] getWidth]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "trunk: no row at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] for [$inst getName]"
}

# Find the core centre
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# Place the root gates together, lanes at the centre, loop just north and search just south
set gates {}
foreach {name offset} {u_gate_lanes 0 u_gate_loop 1 u_gate_search -1} {
  set gate [$block findInst $name/u_icg]
  if {$gate eq "NULL"} {
    error "trunk: root gate $name/u_icg not found"
  }
  set gate_width [expr {double([[$gate getMaster] getWidth]) / $dbu}]
  place_on_row $gate [expr {$centre_x - $gate_width / 2}] [expr {$centre_y + $offset * $row_height}]
  lappend gates $gate
  puts [format "trunk: %-24s at %8.3f %8.3f" [$gate getName] [expr {double([[$gate getBBox] xMin]) / $dbu}] [expr {double([[$gate getBBox] yMin]) / $dbu}]]
}

# Run the trunk from the clk_samp pin along the centre line, one buffer every trunk spacing
set pin_box [[lindex [[$block findBTerm clk_samp] getBPins] 0] getBBox]
set pin_x [expr {double([$pin_box xMax]) / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set start_x [expr {double([$core xMin]) / $dbu + 1.0}]
set end_x [expr {$centre_x - 4.0}]
set count [expr {int(ceil(($end_x - $start_x) / $trunk_spacing)) + 1}]
set net [get_nets [[[$block findBTerm clk_samp] getNet] getName]]
set trunk {}
for {set index 0} {$index < $count} {incr index} {
  set x [expr {$start_x + $index * ($end_x - $start_x) / ($count - 1)}]
  set buffer [insert_buffer -buffer_cell $trunk_buffer -net $net -location [list $x $pin_y] \
    -buffer_name clk_trunk_$index -net_name clk_trunk_$index]
  set inst [$block findInst [get_full_name $buffer]]
  place_on_row $inst $x $pin_y
  lappend trunk $inst
  set net [get_nets [[[$inst findITerm Y] getNet] getName]]
}
global_connect

# Name the trunk buffers and nets in order from the pin
for {set index 0} {$index < $count} {incr index} {
  set inst [lindex $trunk $index]
  $inst rename clk_trunk_buffer_$index
  [[$inst findITerm Y] getNet] rename clk_trunk_$index
  puts [format "trunk: %-24s at %8.3f %8.3f" [$inst getName] [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}]]
}
set net [get_nets clk_trunk_[expr {$count - 1}]]

# List what the trunk drives
set loads [get_pins -of_objects $net -filter "direction == input"]
puts "trunk: [llength $loads] clock pins on [get_full_name $net], of which [llength [lsearch -all [lmap p $loads {get_full_name $p}] */u_icg/CLK]] root gates"

write_db $::env(STAGE_OUT)
puts "trunk: wrote $::env(STAGE_OUT)"
