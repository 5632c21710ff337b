# Detailed route

source flow/settings.tcl
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "detail route: nets are left unrouted"
}

write_db $::env(STAGE_OUT)
puts "detail route: wrote $::env(STAGE_OUT)"
