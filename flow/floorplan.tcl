# Floorplan

source flow/settings.tcl
source flow/load.tcl
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Take the core fixed at RTL freeze, which must be whole rows and sites
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $row_site] ne "NULL"} {
    set site [$lib findSite $row_site]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
foreach {size pitch} [list $core_height $row_height $core_width $site_width] {
  if {abs($size / $pitch - round($size / $pitch)) > 1e-6} {
    error "floorplan: core size $size um is not a multiple of $pitch um"
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, %.3f:1, utilization %.2f%%" $core_width $core_height \
  [expr {$core_width / $core_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Create the core and its rows
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $row_site
source $platform_dir/openRoad/make_tracks.tcl

# Sort the SRAMs by role
set capture {}
set banks {}
set twiddle {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      if {[string match *capture* [$inst getName]]} {
        lappend capture $inst
      } else {
        lappend banks $inst
      }
    }
    fakeram7_256x32 {
      lappend twiddle $inst
    }
  }
}
if {[llength $capture] != 4 || [llength $banks] != 4 || [llength $twiddle] != 1} {
  error "floorplan: expected 4 capture, 4 bank and 1 twiddle SRAMs, found [llength $capture], [llength $banks] and [llength $twiddle]"
}
proc by_name {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}
set capture [lsort -command by_name $capture]
set banks [lsort -command by_name $banks]

# Order the row west to east: each MY macro faces the R0 macro east of it across a channel.
# The twiddle store faces west into a channel of its own.
set row {}
foreach inst [concat $capture [lrange $banks 0 1] $twiddle [lrange $banks 2 3]] orient {MY R0 MY R0 MY R0 R0 MY R0} {
  lappend row [list $inst $orient]
}

# Work out each macro's offset along the row
set offsets {}
set position 0.0
set previous ""
foreach entry $row {
  lassign $entry inst orient
  if {$previous ne ""} {
    if {$previous eq "MY" || $orient eq "R0"} {
      set position [expr {$position + $macro_channel}]
    } else {
      set position [expr {$position + 2 * $macro_halo}]
    }
  }
  lappend offsets $position
  set position [expr {$position + double([[$inst getMaster] getWidth]) / $dbu}]
  set previous $orient
}
set row_width $position

# Centre the capture blocks under the lanes as far as the row allows
set capture_end [expr {[lindex $offsets 3] + double([[[lindex $capture 3] getMaster] getWidth]) / $dbu}]
set row_start [expr {$core_margin + $core_width / 2 - $capture_end / 2}]
set row_start [expr {min($row_start, $core_margin + $core_width - $row_width)}]
set row_start [expr {max($row_start, $core_margin)}]
if {$row_width > $core_width} {
  error "floorplan: the SRAM row needs [format %.2f $row_width] um of a [format %.2f $core_width] um core"
}

# Place the row flush with the south core edge
foreach entry $row offset $offsets {
  lassign $entry inst orient
  set x [expr {round(($row_start + $offset) / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $core_margin] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-3s at %8.3f %8.3f" [$inst getName] $orient $x $core_margin]
}

# Keep cells out of a halo round each SRAM
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $dbu)}]
foreach entry $row {
  set box [[lindex $entry 0] getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Insert tap cells
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# Place the sample and clock pins mid-west and the outputs mid-east
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
set middle [expr {$die_height / 2}]
set band [expr {$core_height / 4}]
set_io_pin_constraint -pin_names clk_samp -region left:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set_io_pin_constraint -pin_names [port_names {in_data* in_valid}] \
  -region left:[expr {$middle - $band}]-[expr {$middle + $band}]
set_io_pin_constraint -pin_names rst_samp_n -region left:*
set_io_pin_constraint -pin_names [port_names {out_data* out_valid}] \
  -region right:[expr {$middle - $band}]-[expr {$middle + $band}]

# Place the register port in the north-west half and the laser port in the north-east half
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names {clk_reg rst_reg_n reg_*}] -region top:0-$centre
set_io_pin_constraint -pin_names [port_names {clk_tune rst_tune_n laser_*}] -region top:$centre-$die_width

# Spread the test pins over the channels between SRAM columns
set channels {}
foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
  set west [expr {double([[[lindex $left 0] getBBox] xMax]) / $dbu + $macro_halo}]
  set east [expr {double([[[lindex $right 0] getBBox] xMin]) / $dbu - $macro_halo}]
  if {$east - $west > 1.0} {
    lappend channels [list $west $east]
  }
}
set test_pins [port_names {scan_en test_mode scan_in* scan_out*}]
set share [expr {int(ceil(double([llength $test_pins]) / [llength $channels]))}]
foreach channel $channels {
  lassign $channel west east
  set pins [lrange $test_pins 0 [expr {$share - 1}]]
  set test_pins [lrange $test_pins $share end]
  if {[llength $pins]} {
    set_io_pin_constraint -pin_names $pins -region bottom:$west-$east
  }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

write_db $::env(STAGE_OUT)
puts "floorplan: wrote $::env(STAGE_OUT)"
