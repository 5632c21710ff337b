# Hand-off views of one corner

source flow/settings.tcl
set lib_corner $::env(CORNER)
set views $::env(VIEWS)

# Write the functional constraints without the input driver and the output load.
# write_timing_model would count the driving cell into every input arc, and the load on top of each
# output arc's own load index (clock to output read 12 ps late at SS against the flat block).
set file [open constraints/func.sdc]
set text [read $file]
close $file
set sdc_file $views/doppler_tracker_model.sdc
set file [open $sdc_file w]
foreach line [split $text \n] {
  if {![regexp {^(set_driving_cell|set_load)\M} [string trim $line]]} {
    puts $file $line
  }
}
close $file
source flow/load.tcl

# Parasitics extracted from the routed wires (flow/extract.tcl), one file for every corner
puts "views: [read_parasitics]"
file copy -force $::env(SPEF) $views/doppler_tracker.spef

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $sdc_file

# Timing model of this corner
write_timing_model -library_name doppler_tracker_$lib_corner $views/doppler_tracker_$lib_corner.lib
puts "views: wrote doppler_tracker_$lib_corner.lib and doppler_tracker.spef"

# Abstract and netlist, once
if {$lib_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/doppler_tracker.lef
  write_verilog $views/doppler_tracker.v
  puts "views: wrote doppler_tracker.lef and doppler_tracker.v"
}
