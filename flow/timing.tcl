# Timing report of one corner

source flow/settings.tcl
if {[info exists ::env(CORNER)]} {
  set lib_corner $::env(CORNER)
}
source flow/load.tcl
set report $::env(REPORT)

# Read parasitics: the extracted SPEF once routed, else placement estimates
puts "timing: [read_parasitics]"

# Read the constraints again once the tree is built, so that port budgets count from the mean clock arrival
set tree_built [expr {[$block findInst clk_sram_buffer_0] ne "NULL"}]
if {$tree_built} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
}

# Hold the scan enable at the flops instead of the ports in shift mode.
# OpenSTA passes no clock edge through an ICG whose test enable is a constant 1, which would leave every gated flop untimed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
  set_case_analysis 1 $scan_enables
  puts "timing: scan enable held at [llength $scan_enables] flops, root gates left free"
}

# Size of the placed design
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isBlock]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Slack and violations
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set summary [format "timing %s %s: cells %d, cell area %.1f um2, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $mode $lib_corner $cells $area $setup_wns $setup_tns $hold_wns $hold_tns]
puts $summary

set out [open $report w]
puts $out $summary
close $out
sta::redirect_file_append_begin $report
check_setup -verbose
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# Trunk latency to each root gate
if {!$tree_built} {
  set_propagated_clock [get_clocks clk_samp]
}
foreach gate {u_gate_lanes u_gate_search u_gate_loop} {
  set arrival [get_property [get_pins $gate/u_icg/CLK] arrival_max_rise]
  set line [format "trunk %s %s: clk_samp reaches %s/u_icg/CLK at %.1f ps" $mode $lib_corner $gate $arrival]
  puts $line
  set out [open $report a]
  puts $out $line
  close $out
}
puts "timing: wrote $report"
