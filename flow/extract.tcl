# Parasitics of the routed database, extracted once for the timing, clock and power reports

source flow/settings.tcl
source flow/load.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
puts "extract: wrote $::env(SPEF_OUT)"
