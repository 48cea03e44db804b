# Facts for the record of the top's repair cells, written as tab-separated lines for hold_record.py:
#   run     CORNER DATABASE PARASITICS          what was timed
#   repair  NAME MASTER IN_NET OUT_NET          every cell that the repairs named hold* or rebuffer*
#   drv     NET PIN MASTER ARRIVAL              the driver of each net on a repair cell, with its early arrival
#   load    NET PIN MASTER ARRIVAL REQUIRED     each load of such a net, with its early arrival and hold requirement
#   sink    PIN MASTER GROUP EARLY LATE         every clock pin, its clock group and its clock arrival
#   through CELL START END                       the worst hold path through each hold cell's input
#   path    START END SLACK ARRIVAL REQUIRED HOLD_DELAY HOLD_CELLS FIRST
#                                                each such path: its slack, the arrival and requirement at its end,
#                                                the delay of its hold cells, their count, and the kind of cells
#                                                between its start and its first hold cell (buffers or logic)
#   group   NAME ROOT                           the root cell of each clock group
#   area    MASTER UM2                          the area of each master that a repair cell has
#   cells   COUNT                               standard cells, fill and taps aside, as the flow's timing report counts
# Times in ps at the one corner loaded. A pin that has no arrival reads "-".
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
# a routed layout is timed on its SPEF; an earlier stage on the flow's estimates from its placement
if {$::env(VIEW_SPEF) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(VIEW_SPEF)
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out [open $::env(HOLD_FACTS) w]
puts $out "run\t[lindex $::env(CORNERS) 0]\t[file tail $::env(VIEW_ODB)]\t[expr {$::env(VIEW_SPEF) eq "placement" ? "placement estimates" : [file tail $::env(VIEW_SPEF)]}]"

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc early {pin} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_min_$edge]
    if {$value ne "" && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return "-"
  }
  return [format %.2f [tcl::mathfunc::min {*}$values]]
}

# the hold requirement of a load: its early arrival less its hold slack, on the edge that binds
proc required {pin} {
  set best ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_min_$edge]
    set slack [get_property $pin slack_min_$edge]
    if {$arrival eq "" || $slack eq "" || abs($arrival) > 1e6 || abs($slack) > 1e6} {
      continue
    }
    set value [expr {$arrival - $slack}]
    if {$best eq "" || $value > $best} {
      set best $value
    }
  }
  return [expr {$best eq "" ? "-" : [format %.2f $best]}]
}

proc sta_pin {iterm} {
  return [get_pins [pin_name $iterm]]
}

# repair cells and the nets around them
set nets {}
set masters {}
set repairs 0
foreach inst [$block getInsts] {
  if {![regexp {^(hold|rebuffer)[0-9]+$} [$inst getName]]} {
    continue
  }
  set in_net ""
  set out_net ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set out_net [$net getName]
    } elseif {[$iterm isInputSignal]} {
      set in_net [$net getName]
    }
    dict set nets [$net getName] $net
  }
  if {$in_net eq "" || $out_net eq ""} {
    error "repair cell [$inst getName] is not connected on both sides"
  }
  puts $out "repair\t[$inst getName]\t[[$inst getMaster] getName]\t$in_net\t$out_net"
  set master [$inst getMaster]
  dict set masters [$master getName] [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr repairs
}
if {!$repairs} {
  error "no repair cell in the design"
}
dict for {name area} $masters {
  puts $out [format "area\t%s\t%.5f" $name $area]
}

dict for {name net} $nets {
  set drivers 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      puts $out "drv\t$name\tport:[$bterm getName]\tport\t[early [get_ports [$bterm getName]]]"
      incr drivers
    } else {
      puts $out "load\t$name\tport:[$bterm getName]\tport\t-\t-"
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      puts $out "drv\t$name\t[pin_name $iterm]\t$master\t[early [sta_pin $iterm]]"
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      set pin [sta_pin $iterm]
      puts $out "load\t$name\t[pin_name $iterm]\t$master\t[early $pin]\t[required $pin]"
    }
  }
  if {$drivers != 1} {
    error "net $name has $drivers drivers"
  }
}

# clock groups: the cells that the clock tree script named for each group's root
set roots {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_((west|north|south)_[a-z0-9_]+|column_[0-9]+)$} [$inst getName] -> group]} {
    dict set roots [$inst getName] $group
    puts $out "group\t$group\t[$inst getName]"
  }
}
if {![dict size $roots]} {
  error "no clock group root in the design"
}

# the group of a clock pin: walk up the tree through buffers, inverters and clock gates to a group root or a port
proc clock_group {iterm} {
  global roots
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unclocked"
    }
    foreach bterm [$net getBTerms] {
      return "port_[$bterm getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {[dict exists $roots [$inst getName]]} {
      return [dict get $roots [$inst getName]]
    }
    set iterm ""
    foreach name {A CLK} {
      set candidate [$inst findITerm $name]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return "other_[[$inst getMaster] getName]"
    }
  }
  error "clock walk from [pin_name $iterm] did not end"
}

set sinks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set mterm [[$iterm getMTerm] getName]
    set cell [$master getName]
    # clock pins of registers, memories, slices and clock gates; tree buffers pass the clock on
    if {!([string match *DFF* $cell] || [string match *SDF* $cell] || [string match fakeram* $cell] \
          || $cell eq "rast_slice" || [string match ICG* $cell]) || $mterm ni {CLK clk}} {
      continue
    }
    set pin [sta_pin $iterm]
    set late [get_property $pin arrival_max_rise]
    set late [expr {$late eq "" || abs($late) > 1e6 ? "-" : [format %.2f $late]}]
    set first [get_property $pin arrival_min_rise]
    set first [expr {$first eq "" || abs($first) > 1e6 ? "-" : [format %.2f $first]}]
    puts $out "sink\t[pin_name $iterm]\t$cell\t[clock_group $iterm]\t$first\t$late"
    incr sinks
  }
}
if {!$sinks} {
  error "no clock sink found"
}

# the worst hold path through each hold cell
set paths {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set ends [find_timing_paths -path_delay min -through [get_pins [$inst getName]/A] -group_path_count 1]
  if {![llength $ends]} {
    puts $out "through\t[$inst getName]\t-\t-"
    continue
  }
  set end [lindex $ends 0]
  set start_pin [get_full_name [get_property $end startpoint]]
  set end_pin [get_full_name [get_property $end endpoint]]
  puts $out "through\t[$inst getName]\t$start_pin\t$end_pin"
  if {[dict exists $paths "$start_pin $end_pin"]} {
    continue
  }
  dict set paths "$start_pin $end_pin" 1
  set hold_delay 0.0
  set hold_cells 0
  set first ""
  set previous ""
  set points [get_property $end points]
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold[0-9]+)/Y$} $name -> cell]} {
      set hold_delay [expr {$hold_delay + $arrival - $previous}]
      incr hold_cells
    } elseif {$first eq "" && [regexp {^([^/]+)/[A-Z]+[0-9]*$} $name -> cell] && ![regexp {^hold[0-9]+$} $cell] \
              && [get_property $pin direction] eq "output" && $name ne $start_pin} {
      set master [get_property [get_cells $cell] ref_name]
      if {![string match BUF* $master] && ![regexp {^(input|rebuffer)[0-9]+$} $cell]} {
        set first logic
      }
    }
    if {[regexp {^hold[0-9]+/A$} $name] && $first eq ""} {
      set first buffers
    }
    set previous $arrival
  }
  set last [lindex $points end]
  puts $out [format "path\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%d\t%s" $start_pin $end_pin [get_property $end slack] \
    [get_property $last arrival] [expr {[get_property $last arrival] - [get_property $end slack]}] \
    $hold_delay $hold_cells [expr {$first eq "" ? "none" : $first}]]
}
# standard cells, fill and taps aside, counted as the flow's timing report counts them
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName]]} {
    incr cells
  }
}
puts $out "cells\t$cells"
close $out
puts "hold record facts: $repairs repair cells, [dict size $nets] nets, $sinks clock pins"
