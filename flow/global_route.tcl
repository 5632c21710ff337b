# Global route

source flow/settings.tcl
set timing_corners {SS FF}
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

# Route
pin_access
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose

# Read the constraints again with the tree built, then time on the routes
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
puts [format "global route: before repair, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Repair what the routes cost, then reroute the nets that moved
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent $hold_buffer_percent
# Hold buffers and legalization took the 6.5 ps left after setup repair in the first full run
# (run full_41a01f9), so setup is repaired again on the legalized cells, and hold once more after it.
detailed_placement
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt
check_placement -verbose

# Report the slack over both corners
estimate_parasitics -global_routing
puts [format "global route: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(STAGE_OUT)
puts "global route: wrote $::env(STAGE_OUT)"
