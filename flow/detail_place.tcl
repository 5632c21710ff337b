# Detailed placement

source flow/settings.tcl
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Legalize
detailed_placement

# Repair what legalization and the scan wiring cost, then legalize the repairs
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(STAGE_OUT)
puts "detail place: wrote $::env(STAGE_OUT)"
