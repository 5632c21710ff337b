# Detailed placement

source flow/settings.tcl
source flow/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(STAGE_OUT)
puts "detail place: wrote $::env(STAGE_OUT)"
