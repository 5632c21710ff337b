# Swap two scan inputs

set block [ord::get_db_block]

# Find the first scan input that a chain's port reaches through buffers
proc first_scan_input {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set found [first_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set first [first_scan_input [[$block findBTerm "scan_in\[3\]"] getNet]]
set second [first_scan_input [[$block findBTerm "scan_in\[12\]"] getNet]]
if {$first eq "" || $second eq ""} {
  error "scan edit: cannot find the first flops of chains 3 and 12"
}

# Cross chains 3 and 12 at their first flops
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "scan edit: swapped SI of [[$first getInst] getName] and [[$second getInst] getName]"
