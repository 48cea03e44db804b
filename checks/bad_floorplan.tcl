# bad inputs for the floorplan check, one layout copy for each FAULT
#   join_chains  chain 1 of the slice joined behind chain 0
#   spares       the spare groups of the west half removed, one spare unfixed, one spare output wired
read_db $::env(ODB)
set block [ord::get_db_block]

proc flop_on {net pin} {
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# through buffers and inverters, as the check walks
proc next_flop {net {depth 40}} {
  set flop [flop_on $net SI]
  if {$flop ne "NULL" || $depth == 0} {
    return $flop
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return "NULL"
}

proc chain_ends {port} {
  set net [[$::block findBTerm $port] getNet]
  set first [next_flop $net]
  set last $first
  while {1} {
    set flop [next_flop [[$last findITerm QN] getNet]]
    if {$flop eq "NULL"} break
    set last $flop
  }
  return [list $first $last]
}

if {$::env(FAULT) eq "join_chains"} {
  lassign [chain_ends {scan_in[0]}] first_0 last_0
  lassign [chain_ends {scan_in[1]}] first_1 last_1

  # chain 1's first flip-flop now follows chain 0's last, scan_out[0] takes chain 1's end, scan_in[1] is left open
  set si [$first_1 findITerm SI]
  $si disconnect
  $si connect [[$last_0 findITerm QN] getNet]
  set out_0 [$block findBTerm {scan_out[0]}]
  $out_0 disconnect
  $out_0 connect [[$block findBTerm {scan_out[1]}] getNet]
  [$block findBTerm {scan_in[1]}] disconnect
  puts "joined [$first_1 getName] behind [$last_0 getName]"
} elseif {$::env(FAULT) eq "spares"} {
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set removed 0
  set kept {}
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    if {[[$inst getBBox] xMax] < $middle} {
      odb::dbInst_destroy $inst
      incr removed
    } else {
      lappend kept $inst
    }
  }
  [lindex $kept 0] setPlacementStatus PLACED
  foreach inst $kept {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {[$output getNet] eq "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
      $output connect [odb::dbNet_create $block spare_fault_load]
      break
    }
  }
  set wired_name [$inst getName]

  # one group short of a cell, and one spare moved into the corridor or next to a macro
  set last [lindex $kept end]
  set last_name [$last getName]
  odb::dbInst_destroy $last
  set moved [lindex $kept end-1]
  set target ""
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      set target [list [[$blockage getBBox] xMin] [[$blockage getBBox] yMin]]
    }
  }
  foreach macro [$block getInsts] {
    if {$target eq "" && [[$macro getMaster] isBlock]} {
      set target [list [[$macro getBBox] xMax] [[$macro getBBox] yMin]]
    }
  }
  if {$target ne ""} {
    $moved setPlacementStatus PLACED
    $moved setLocation {*}$target
    $moved setPlacementStatus FIRM
  }
  puts "removed $removed spare cells west of the middle and $last_name, unfixed [[lindex $kept 0] getName], wired $wired_name, moved [$moved getName] to [expr {$target eq "" ? "nowhere (no corridor or macro)" : $target}]"
} else {
  error "unknown FAULT $::env(FAULT)"
}

write_def $::env(DEF)
