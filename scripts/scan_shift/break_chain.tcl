# Writes a netlist with one stitching fault for the scan shift simulation
# to find: "swap" exchanges the scan inputs of two flops on chains 0 and 1,
# "open" leaves one scan input of chain 10 unconnected.
set block [ord::get_db_block]
set fault $::env(BRX_SCAN_FAULT)
set netlist $::env(BRX_SCAN_NETLIST)

# flop at a position of a chain, followed from scan_in through buffers
proc chain_flop {block chain position} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set index -1
  while {$index < $position} {
    set next ""
    set nets [list $net]
    while {$next eq "" && [llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master] && [$iterm isInputSignal]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      error "chain $chain ends before position $position"
    }
    incr index
    set net [[$next findITerm QN] getNet]
  }
  return $next
}

switch $fault {
  swap {
    set first [[chain_flop $block 0 100] findITerm SI]
    set second [[chain_flop $block 1 1000] findITerm SI]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    puts "swapped the scan inputs of [[$first getInst] getName] and [[$second getInst] getName]"
  }
  open {
    set open [[chain_flop $block 10 700] findITerm SI]
    $open disconnect
    puts "left the scan input of [[$open getInst] getName] open"
  }
  default {
    error "unknown fault $fault"
  }
}

# cells without signal pins have no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set types [lsort -unique [lmap term [$master getMTerms] {$term getSigType}]]
    if {[llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
