# Stage setup

# Read the libraries of each corner, the slow one unless the stage names more
source $platform_dir/liberty_suppressions.tcl
if {![info exists timing_corners]} {
  set timing_corners [list $lib_corner]
}
set corner_option {}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach corner $timing_corners {
  if {[llength $timing_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
        read_liberty {*}$corner_option $lib
      }
    }
  }
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/$macro.lib
  }
}

# Read the previous stage
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Read the constraints of the mode
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode func
}
if {![info exists sdc_file]} {
  set sdc_file constraints/$mode.sdc
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# The technology LEF gives the cut layers no resistance, so extraction from the routed wires
# would count every via as a short. Give each cut layer the resistance that the platform's
# RC file gives its via (kilohms there, ohms here).
set rc_file [open $platform_dir/setRC.tcl]
foreach {_ cut kilohms} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $rc_file]] {
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
}
close $rc_file

# Keep the resizer off cells that the flow places by hand
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}

# Parasitics for timing reports: the SPEF named by SPEF (written by flow/extract.tcl from the routed
# wires), or placement estimates on a database that has no wires yet. OpenSTA does not see what
# extract_parasitics leaves in the database until it is read back as a SPEF, so a routed database
# without one is an error, never a silent reading without wires.
proc read_parasitics {} {
  set routed 0
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
      error "no parasitics file $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    return "parasitics from $::env(SPEF)"
  }
  if {$routed} {
    error "the database is routed: name its extracted parasitics in SPEF"
  }
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  estimate_parasitics -placement
  return "parasitics estimated from placement"
}
