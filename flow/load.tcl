# Stage setup

# Read the slow-corner libraries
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

# Read the previous stage
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Read the constraints of the mode
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode func
}
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Keep the resizer off cells that the flow places by hand
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}
