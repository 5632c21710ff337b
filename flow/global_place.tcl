# Global placement

source flow/settings.tcl
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Place for timing
global_placement -timing_driven -density $place_density

# Buffer long and high-fanout nets
estimate_parasitics -placement
repair_design

write_db $::env(STAGE_OUT)
puts "global place: wrote $::env(STAGE_OUT)"
