# Fill and final database

source flow/settings.tcl
source flow/load.tcl

# Fill every gap in the rows, leaving the taps where they are
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database and the DEF that the GDS is streamed from
set final [file rootname $::env(STAGE_OUT)]
write_db $final.odb
write_def $final.def
write_verilog $final.v
puts "final: wrote $final.odb, $final.def and $final.v"
