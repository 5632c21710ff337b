# Scan netlist export

read_db $::env(SCAN_DATABASE)
puts "scan netlist: read $::env(SCAN_DATABASE)"

# Apply a test edit, when one is given
if {$::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

write_verilog $::env(SCAN_NETLIST)
puts "scan netlist: wrote $::env(SCAN_NETLIST)"
