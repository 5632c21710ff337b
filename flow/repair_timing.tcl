# Timing repair after the clock tree

source flow/settings.tcl
set timing_corners {SS FF}
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Read the constraints again with the tree built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

# Free the scan controls, so that setup is repaired on the shift paths too
unset_case_analysis [get_ports {scan_en test_mode}]

# Buffer what the tree left over its slew and load limits
repair_design

# Repair setup at both corners
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Repair hold on the functional paths with a margin for extraction and sign-off's per-corner reading,
# then on the scan inputs with a margin of their own. The SI checks are timed whatever scan_en holds,
# so they are left out of the first pass by disabling them.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent $hold_buffer_percent

# Legalize the repairs
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the slack over both corners
estimate_parasitics -placement
puts [format "repair timing: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

write_db $::env(STAGE_OUT)
puts "repair timing: wrote $::env(STAGE_OUT)"
