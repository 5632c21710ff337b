# SLVT share of cells

set limit 28.0
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
puts "slvt share: read $::env(STAGE_IN)"

# Count logic cells by threshold flavour, leaving out taps, fill and macros
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    continue
  }
  incr total
  dict incr counts $flavour
}
if {$total == 0} {
  puts "slvt share: FAIL, no standard cells found"
  exit 1
}
foreach flavour {L R SL} {
  set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
  puts [format "slvt share: %-2s %6d cells, %5.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * ([dict exists $counts SL] ? [dict get $counts SL] : 0) / $total}]
puts [format "slvt share: %.2f%% of %d cells are SLVT (limit %.0f%%)" $share $total $limit]
if {$share > $limit} {
  puts "slvt share: FAIL"
  exit 1
}
puts "slvt share: PASS"
