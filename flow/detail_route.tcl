# Detailed route

source flow/settings.tcl
source flow/load.tcl
lassign $signal_layers bottom top

detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(REPORTS)/route_drc.rpt -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "detail route: nets are left unrouted"
}

write_db $::env(STAGE_OUT)
puts "detail route: wrote $::env(STAGE_OUT)"
