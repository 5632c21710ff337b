# Placement gate

source flow/settings.tcl
set failures 0
proc verdict {passed item text} {
  if {$passed} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

# Read the libraries and the placed database
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_flavours {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "place gate: [$block getName] from $::env(PLACED)"

# Check each macro: placed, inside the core, on the grid, apart from the others
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 9}] macros "[llength $macros] macros, 9 expected"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
  verdict [expr {$inside && $on_grid && $placed}] macro/$name "status [$inst getPlacementStatus], inside core $inside, on grid $on_grid"
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    if {!$apart} {
      verdict 0 overlap "[$first getName] overlaps [$second getName]"
    }
  }
}

# Check that every supply pin is on a supply net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
      incr floating
      if {$floating <= 5} {
        puts "  unconnected supply pin [$inst getName]/[$mterm getName]"
      }
    }
  }
}
verdict [expr {$floating == 0}] supplies "$floating supply pins off their nets"

# Check that the constraints of the mode match and cover every endpoint
set mode $::env(MODE)
sta::redirect_string_begin
read_sdc constraints/$mode.sdc
set sdc_messages [sta::redirect_string_end]
set unmatched 0
foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {not found|no match} $line]} {
    incr unmatched
    puts "  $mode: $line"
  }
}
verdict [expr {$unmatched == 0}] sdc/$mode "$unmatched constraints that match nothing"

# Hold the scan enable at the flops in shift mode.
# OpenSTA passes no clock edge through an ICG whose test enable is a constant 1.
# The gates' own test enables, constant in the SDC, are then left out of the count.
set freed {}
if {$mode eq "shift"} {
  set freed [lmap pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"] {get_full_name $pin}]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_messages [sta::redirect_string_end]
set unconstrained 0
foreach line [split $setup_messages "\n"] {
  set endpoint [string trim $line]
  if {$endpoint in $freed} {
    continue
  }
  if {$endpoint ne "" && ![regexp {^Warning: There (is|are) [0-9]+ unconstrained} $line]} {
    incr unconstrained
    if {$unconstrained <= 5} {
      puts "  $mode unconstrained: $line"
    }
  }
}
verdict [expr {$unconstrained == 0}] constrained/$mode "$unconstrained unconstrained endpoints"

puts "place gate: $failures failed"
if {$failures > 0} {
  exit 1
}
