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

# Keep the resizer off cells that the flow places by hand
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}
