# Global placement

source flow/settings.tcl
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Place for timing
global_placement -timing_driven -density $place_density

# Give each constant input a tie cell of its own beside it.
# repair_design leaves tie nets alone, and one tie cell in the lane phase sum drove 266 inputs at 827 ps of slew.
foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 $port
}

# Buffer long and high-fanout nets
estimate_parasitics -placement
repair_design

# Move every SLVT cell to LVT and let timing repair bring back SLVT only where a path needs it.
# Synthesis maps over a third of the cells to SLVT, far past the 28% limit, and LVT shares their footprints.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} {
    set lvt [$db findMaster ${stem}L]
    if {$lvt ne "NULL"} {
      $inst swapMaster $lvt
      incr swapped
    }
  }
}
puts "global place: moved $swapped SLVT cells to LVT"
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# Connect the supplies of the buffers that repair added
global_connect

write_db $::env(STAGE_OUT)
puts "global place: wrote $::env(STAGE_OUT)"
