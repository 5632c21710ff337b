# A further routing round of the ECO, in a session of its own (eco/route_held.tcl says why)
#
# Reads the database of the previous round (eco/apply.tcl for round 1), that round's router report
# (REPORTS/eco11_drc_round<ROUND-1>.rpt) and the markers of the router's check of it once every wire
# was back (REPORTS/eco11_check_round<ROUND-1>.rpt, eco/check_round.tcl). If both are clean, the
# database passes through. Otherwise only the ECO's nets that either report names are routed again,
# from the start, with every other net held, the ECO's other nets too; held nets that the router
# report names, or that a marker names without a routed net, are released and routed with them
# (eco/route_held.tcl). The router stops after at most twelve iterations. The report of this round is
# written beside it, and make runs the check and another round until both are clean (Makefile, stage
# 2_route). The names that the repair may touch gain the released nets.
#
# Two forms were run first and dropped. With every ECO net open to the router, and held nets given
# fillers over the markers' boxes (so that the router would keep its ordinary spacing from them), round
# 1 left 46 violations naming 20 held nets, and the check found markers anew at 42 of 62 places: the
# router moved clean ECO wires to new places beside held wires. With only the named ECO nets open and
# the fillers kept, the router stayed at 61 violations from its seventh iteration on: the fillers left
# some pins no legal access.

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

set round $::env(ROUND)
set previous $::env(REPORTS)/eco11_drc_round[expr {$round - 1}].rpt
set checked $::env(REPORTS)/eco11_check_round[expr {$round - 1}].rpt
set current $::env(REPORTS)/eco11_drc_round$round.rpt
lassign [reported_nets $previous [dict create]] violations _
set file [open $checked]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations == 0 && $markers == 0} {
  file copy -force $previous $current
  note "round $round: the previous round left no violation and its check no marker; the database passes through"
} else {
  set ours [dict create]
  foreach name $eco_nets {
    dict set ours $name 1
  }
  set named [dict create]
  foreach name [concat [named_nets $previous] [named_nets $checked]] {
    if {[dict exists $ours $name]} {
      dict set named $name 1
    }
  }
  set named [dict keys $named]
  global_route -start_incremental
  lassign [route_held $named $previous $current 12 $checked] violations released
  foreach name $released {
    note "round $round: released held net $name and routed it again"
    if {![dict exists $ours $name]} {
      lappend eco_nets $name
    }
  }
  note "round $round: routed [llength $named] of the ECO's nets that the reports name and [llength $released] released nets, every other net held; [llength $eco_nets] ECO nets; $violations violations left"
}
if {$violations == 0} {
  check_routed $eco_nets
}

write_db $::env(STAGE_OUT)
set touched [open [file rootname $::env(STAGE_OUT)]_touched.tcl w]
puts $touched "set eco_insts [list $eco_insts]"
puts $touched "set eco_nets [list $eco_nets]"
close $touched
note "wrote $::env(STAGE_OUT)"
close $report
