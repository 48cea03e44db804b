proc arrivals {pin_names} {
  set values {}
  foreach name $pin_names {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e6} {
      lappend values $arrival
    }
  }
  return $values
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc dbu_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pad_clock_pin {pin_name pins target} {
  set block [ord::get_db_block]
  for {set step 0} {$step < 24 && $target - [mean [arrivals $pins]] > 10.0} {incr step} {
    set feed [[$block findITerm $pin_name] getNet]
    set touched [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    set name clk_delay_[llength $::clock_delay_cells]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $pin_name] -buffer_name $name -net_name $name
    $feed setDoNotTouch $touched
    lappend ::clock_delay_cells [[[[$block findITerm $pin_name] getNet] getFirstOutput] getInst]
    estimate_parasitics -placement
  }
}

proc report_arrivals {channel name pins} {
  set values [arrivals $pins]
  puts $channel [format "%-14s %6d %8.1f %8.1f %8.1f" $name [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

set block [ord::get_db_block]

# group roots balanced to the slices' flops
# Each group's mean arrival is brought to the arrival at the slice clock pins plus the slice's own
# insertion delay, by buffers in front of its root. A gated group is padded until its latest gate
# meets the target, and then every gate on its own.
estimate_parasitics -placement
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rast_slice"} {
    lappend slice_pins "[$inst getName]/clk"
  }
}
set target [expr {[mean [arrivals $slice_pins]] + $::env(SLICE_CLOCK_INSERTION)}]

# The strip groups hang on long feeds over the slices, which the estimates read slower than the routed
# layout, and the routed strips came about 80 ps ahead of the front end (run 013). Their target is later
# by STRIP_CLOCK_DELAY.
proc group_target {group target} {
  if {[string match north_* $group] || [string match south_* $group]} {
    return [expr {$target + $::env(STRIP_CLOCK_DELAY)}]
  }
  return $target
}

set ::clock_delay_cells {}
dict for {group pins} $::clock_groups {
  set root [dict get $::clock_group_nets $group]
  set group_goal [group_target $group $target]
  if {[string match *_gated $group]} {
    set gates {}
    dict for {gate gate_pins} $::clock_gates {
      if {[lindex $gate_pins 0] in $pins} {
        lappend gates $gate
      }
    }
    set latest {}
    foreach gate $gates {
      lappend latest [list [mean [arrivals [dict get $::clock_gates $gate]]] $gate]
    }
    set latest_pins [dict get $::clock_gates [lindex [lsort -real -index 0 $latest] end 1]]
    pad_clock_pin $root/A $latest_pins $group_goal
    foreach gate $gates {
      pad_clock_pin $gate/CLK [dict get $::clock_gates $gate] $group_goal
    }
  } else {
    pad_clock_pin $root/A $pins $group_goal
  }
}

# SRAM clocks onto the register tree
# A gated macro's gate hangs there in its place, and the macros behind the gate are padded to the advance.
proc sram_sinks_of {pin_name} {
  if {[dict exists $::sram_sinks $pin_name]} {
    return [dict get $::sram_sinks $pin_name]
  }
  return [list $pin_name]
}
# Each SRAM hangs on its region's SRAM branch through a buffer beside its clock pin, and is padded to
# SRAM_CLOCK_ADVANCE ahead of the registers' target. The macros want 50 ps of hold on every input at every
# corner, which at the registers' own arrival took about 10,500 hold buffers on the write data alone.
dict for {pin_name region} $::sram_regions {
  set iterm [$block findITerm $pin_name]
  $iterm connect [$block findNet [dict get $::clock_sram_nets $region]]
  lassign [dbu_center [$iterm getBBox]] x y
  set name clk_sram_[llength $::clock_delay_cells]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $pin_name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
  lappend ::clock_delay_cells [[[$iterm getNet] getFirstOutput] getInst]
  estimate_parasitics -placement
  pad_clock_pin $pin_name [sram_sinks_of $pin_name] [expr {[group_target $region $target] - $::env(SRAM_CLOCK_ADVANCE)}]
}

detailed_placement
set delay_names [lmap inst $::clock_delay_cells {$inst getName}]
set_dont_touch [get_cells [concat $delay_names [dict values $::clock_group_nets] [dict values $::clock_sram_nets]]]

# clock report
set report [open $::env(REPORTS_DIR)/4_clock_groups.rpt w]
puts $report [format "%-14s %6s %8s %8s %8s" group sinks min mean max]
report_arrivals $report slice_pins $slice_pins
dict for {group pins} $::clock_groups {
  report_arrivals $report $group $pins
}
set sram_pins {}
foreach pin_name [dict keys $::sram_regions] {
  lappend sram_pins {*}[sram_sinks_of $pin_name]
}
report_arrivals $report sram_pins $sram_pins
puts $report "target for the top's sinks: [format %.1f $target], for the SRAMs [format %.1f [expr {$target - $::env(SRAM_CLOCK_ADVANCE)}]]"
close $report

# scan chains follow the leaves of the built tree
# A shift hop between registers of different leaves sees their skew as a hold requirement.
source [file join [file dirname [info script]] .. common scan_reorder.tcl]

# timing repair on the built tree
# The flow's own repair after the tree is skipped, because it would run before the SRAMs are clocked.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
source_env_var_if_exists LAYOUT_SETTINGS_TCL
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# nets named like a cell
# The clock buffers placed by these scripts share their names with their output nets, which some netlist
# readers refuse, so such a net takes a suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
