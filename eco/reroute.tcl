# Second routing round of the ECO, in a session of its own (eco/route_held.tcl says why)
#
# Reads the database of eco/apply.tcl and its first round's router report. If that report is clean,
# the database passes through. Otherwise the held nets that the report names are released, routed
# with the ECO's nets and every other net held, and the router runs to its end; a violation left is
# an error. The names that the repair may touch gain the released nets.

source flow/settings.tcl
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source [file rootname $::env(STAGE_IN)]_touched.tcl
source eco/route_held.tcl
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts "eco reroute: $text"
  puts $::report $text
  flush $::report
}

set first $::env(REPORTS)/eco11_drc_round0.rpt
lassign [reported_nets $first [dict create]] violations _
if {$violations == 0} {
  note "the first round left no violation; the database passes through"
} else {
  global_route -start_incremental
  lassign [route_held $eco_nets $first $::env(REPORTS)/eco11_drc_round1.rpt ""] violations released
  foreach name $released {
    note "released held net $name and routed it again"
  }
  if {$violations} {
    error "eco reroute: $violations router violations left (see $::env(REPORTS)/eco11_drc_round1.rpt)"
  }
  check_routed [concat $eco_nets $released]
  note "routed [llength $eco_nets] ECO nets and [llength $released] released nets with every other net held, no violation left"
  lappend eco_nets {*}$released
}

write_db $::env(STAGE_OUT)
set touched [open [file rootname $::env(STAGE_OUT)]_touched.tcl w]
puts $touched "set eco_insts [list $eco_insts]"
puts $touched "set eco_nets [list $eco_nets]"
close $touched
note "wrote $::env(STAGE_OUT)"
close $report
