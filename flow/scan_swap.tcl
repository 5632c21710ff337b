# Scan flop swap

source flow/settings.tcl
source flow/load.tcl
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: port scan_en drives no net"
}

# Swap each plain flop for the mux-D flop of the same drive and Vt.
# SI is looped to the flop's own QN until the chains are stitched, so that no input floats.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
      lappend kept $name
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop for $master"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {[dict get $nets QN] eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $output
    dict set nets QN $output
  }
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect
puts "scan: swapped $swapped flops"
if {[llength $kept]} {
  error "scan: [llength $kept] sequential cells have no scan twin, such as [lindex $kept 0]"
}

write_db $::env(STAGE_OUT)
puts "scan: wrote $::env(STAGE_OUT)"
