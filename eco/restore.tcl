# Put back the 1.0 wiring of the neighbours that the ECO's detailed route changed
#
# The detailed router, routing the ECO's nets on the routed 1.0 database, also rips up and reroutes
# neighbours (120 in run eco_2c16aff), and nothing stops it. Holding the other nets as special wires
# (runs eco_f13455a and eco_e21c392) kept them, but the router then kept no corner-to-corner spacing
# from their corners, and sign-off's routing and DRC checks failed.
# Many of those neighbours were moved only because the router worked in their area. This stage puts
# their 1.0 wiring back wherever that leaves the layout clean, in rounds, each in a session of its own
# (the router's checker keeps what it read of the design from one call to the next in a session):
#
# - round 0: the ECO'd layout is written as DEF and compared with the 1.0 DEF (eco/restore_nets.py);
#   each net outside the ECO's whose wiring changed gets its 1.0 wiring back (read_def of its routing).
#   ECO nets that only lost pins (to removed cells) are left routed: put back (commit 63298a2), or kept
#   through the detailed route (commit fd181b9), every one of them clashed with the ECO's wiring.
# - round N > 0: each restored net that the previous round's check names gets its ECO'd wiring back.
#
# Each round then runs the router's checker over the ECO's area and the scan of V1 cuts (eco/check.tcl)
# and keeps the markers that name a restored net or an ECO net in REPORTS/eco11_restore_round<N>.rpt.
# make repeats until a round's check names no restored net (Makefile, stage 2_route); at worst every
# neighbour gets its ECO'd wiring back, which is the layout that the router left clean. Markers that
# name only ECO nets are counted in the round's report and left to sign-off: on the layout of run
# eco_df05b7d, eleven such markers (single-net spacing and end-of-line markers, and one pair of an ECO
# net and a net that the ECO left alone) stood from round 0 on, and the checker run on a box of 6 um
# around each, on that layout after round 2 and on the router's own output, found none of them.
#
# Environment: STAGE_IN, STAGE_OUT, REPORTS, ROUND, OLD_DEF (the 1.0 final DEF), ECO_REPORT.

source flow/settings.tcl
source flow/load.tcl
source [file rootname $::env(STAGE_IN)]_touched.tcl
set note_prefix "eco restore"
source eco/note.tcl

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco restore: no net $name"
  }
  return $net
}

# Replace the wiring of the nets NAMES by their routing in the DEF file DEF
proc read_wiring {names def} {
  foreach name $names {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  read_def -floorplan_initialize $def
  foreach name $names {
    if {[[find_net $name] getWire] eq "NULL"} {
      error "eco restore: $name has no wire after reading $def"
    }
  }
}

set round $::env(ROUND)
set work $::env(REPORTS)/restore
file mkdir $work
if {$round == 0} {
  set names [open $work/eco_nets.txt w]
  foreach name $eco_nets {
    puts $names $name
  }
  close $names
  write_def $work/eco.def
  note [exec python3 eco/restore_nets.py $::env(OLD_DEF) $work/eco.def $work/eco_nets.txt $work]
  set file [open $work/restore.txt]
  set restored [lmap name [split [string trim [read $file]] \n] {[find_net $name] getName}]
  close $file
  if {[llength $restored]} {
    read_wiring $restored $work/restore.def
  }
  note "round 0: [llength $restored] neighbours changed by the router got their 1.0 wiring back"
} else {
  set previous $::env(REPORTS)/eco11_restore_round[expr {$round - 1}].rpt
  set file [open $previous]
  set text [read $file]
  close $file
  set mine [dict create]
  foreach name $restored {
    dict set mine $name 1
  }
  set undo [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set name [[find_net $name] getName]
    if {[dict exists $mine $name]} {
      dict set undo $name 1
    }
  }
  set undo [dict keys $undo]
  set list [open $work/undo_round$round.txt w]
  foreach name $undo {
    puts $list $name
  }
  close $list
  note [exec python3 eco/restore_nets.py --subset $work/undo.def $work/undo_round$round.txt $work/undo_round$round.def]
  if {[llength $undo]} {
    read_wiring $undo $work/undo_round$round.def
  }
  set kept {}
  foreach name $restored {
    if {$name ni $undo} {
      lappend kept $name
    }
  }
  set restored $kept
  foreach name $undo {
    note "round $round: $name, named by the check of round [expr {$round - 1}], got its ECO'd wiring back"
  }
  note "round $round: [llength $undo] neighbours got their ECO'd wiring back, [llength $restored] keep their 1.0 wiring"
}

# The check: markers that name a restored net, or an ECO net (the router left those clean, so such a
# marker is counted below and left to sign-off)
set check_nets [concat $eco_nets $restored]
set v1_nets $restored
set v1_against [dict create]
foreach name $eco_nets {
  if {$name ni $restored} {
    dict set v1_against $name 1
  }
}
set ::env(CHECK_REPORT) $::env(REPORTS)/eco11_restore_round$round.rpt
source eco/check.tcl
note "round $round: check written to [file tail $::env(CHECK_REPORT)]"

# Whether the check names a restored net; markers that name none (only ECO nets, and the nets beside
# them that the ECO left alone) no round can clear by giving wiring back, and they are left for
# sign-off's routing check to judge
set file [open $::env(CHECK_REPORT)]
set markers [regexp -all -inline {violation type:[^\n]*\n\s*srcs:[^\n]*} [read $file]]
close $file
set naming 0
set named [dict create]
foreach marker $markers {
  set hit 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $marker] {
    set name [[find_net $name] getName]
    if {$name in $restored} {
      dict set named $name 1
      set hit 1
    }
  }
  incr naming $hit
}
if {$naming} {
  note "round $round: the check names [dict size $named] restored nets in $naming markers"
} else {
  note "round $round: the check names no restored net; [llength $markers] markers name none"
}

write_db $::env(STAGE_OUT)
set touched [open [file rootname $::env(STAGE_OUT)]_touched.tcl w]
puts $touched "set eco_insts [list $eco_insts]"
puts $touched "set eco_nets [list $eco_nets]"
puts $touched "set restored [list $restored]"
close $touched
note "wrote $::env(STAGE_OUT)"
close $report
