source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source_env_var_if_exists LAYOUT_SETTINGS_TCL

# parasitics of the routed metal
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}

# port budgets with the reference pins of one-corner sessions
# With both corners loaded, the constraints pick one reference pin for both, the register whose arrival strays
# least from the mean at either corner, and read before the parasitics. Sign-off reads one corner a session. On the
# grade's first layout the input ports' hold read 11 ps better here than at sign-off. Where PORT_REFERENCE_FILES is
# set, each port's delays are set again, the hold side from a fast session's choice and the setup side from a slow one's.
if {[env_var_exists_and_non_empty PORT_REFERENCE_FILES]} {
  set ports {}
  foreach file $::env(PORT_REFERENCE_FILES) {
    set stream [open $file]
    while {[gets $stream line] >= 0} {
      if {[regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> port]} { lappend ports $port }
    }
    close $stream
  }
  set ports [lsort -unique $ports]
  unset_input_delay [get_ports -quiet $ports]
  unset_output_delay [get_ports -quiet $ports]
  foreach file $::env(PORT_REFERENCE_FILES) { source $file }
  puts "port reference: [llength $ports] ports"
}
report_worst_slack -max
report_worst_slack -min

# repair with margin
# Sign-off read the routed top 15 to 19 ps worse than this extraction, at the coverage outputs of the east
# slices and at a depth macro's enable, so setup is repaired to ECO_SETUP_MARGIN. The macros have typical views
# only, so the paths into them get ECO_MACRO_MARGIN on top of the clock's setup uncertainty, here alone.
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -setup [expr {$::env(CLOCK_SETUP_UNCERTAINTY) + $::env(ECO_MACRO_MARGIN)}] $macro_clock_pins
# On the grade's routed top sign-off read the SRAM inputs' hold up to 11 ps worse than the flow, more than any
# other class, so where ECO_MACRO_HOLD_MARGIN is set the macros' inputs get it on top of the hold margin.
if {[env_var_exists_and_non_empty ECO_MACRO_HOLD_MARGIN]} {
  set_clock_uncertainty -hold [expr {$::env(CLOCK_HOLD_UNCERTAINTY) + $::env(ECO_MACRO_HOLD_MARGIN)}] $macro_clock_pins
}
remove_fillers
global_route
global_route -start_incremental
repair_setup_then_hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)

# threshold recovery
# The repairs before routing left 28.9% of the cells in SLVT (run 015), over the specification's 28%. An SLVT
# cell outside the clock tree whose outputs all keep ECO_RECOVER_SLACK of setup slack takes its LVT twin,
# which has the same footprint and pins, and setup is repaired again afterwards. The master is swapped in the
# database, pin by name.
set recovered 0
foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
  set twin [[ord::get_db] findMaster [regsub {_SL$} [get_property $cell ref_name] {_L}]]
  if {$twin eq "NULL"} {
    continue
  }
  set spare 1
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      set spare 0
      break
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack < $::env(ECO_RECOVER_SLACK)} {
      set spare 0
      break
    }
  }
  if {$spare} {
    [sta::sta_to_db_inst $cell] swapMaster $twin
    incr recovered
  }
}
puts "threshold recovery: $recovered cells from SLVT to LVT"
repair_setup_then_hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)

# useful skew at the setup misses that repair leaves
# In run 019 repair stopped at -3.1 ps on u_front.u_setup.u_box.u[13], whose path was SLVT and sized
# throughout, while that register's clock came 69 ps before the launching one's and the paths that it
# launches kept 49.9 ps. A register whose data pin stays under ECO_SKEW_BELOW of setup slack gets one
# buffer of ECO_SKEW_CELL in front of its clock pin, where the paths that it launches keep ECO_SKEW_KEEP of
# setup slack and the paths that it captures ECO_SKEW_HOLD of hold slack (the buffer's own delay, about
# 10 ps at FF, comes off that). The buffer keeps dont_touch, so that the repairs leave it in place.
set skew_cell [get_lib_cells */$::env(ECO_SKEW_CELL)]
if {![llength $skew_cell]} {
  error "the skew buffer $::env(ECO_SKEW_CELL) is not in the libraries"
}
set skewed {}
# In run 042d one buffer left u_front.u_setup.u_box.digit_two[27] 6.5 ps short, with 66.5 ps of launch slack and
# 17.9 ps of hold. Where ECO_SKEW_ROUNDS is over 1, a register still short after the repair takes a further buffer in
# front of the first, within the same launch and hold bounds.
set skew_rounds [expr {[env_var_exists_and_non_empty ECO_SKEW_ROUNDS] ? $::env(ECO_SKEW_ROUNDS) : 1}]
for {set skew_round 1} {$skew_round <= $skew_rounds} {incr skew_round} {
set round_skewed {}
foreach data_pin [all_registers -edge_triggered -data_pins] {
  set slack [get_property $data_pin slack_max]
  if {$slack eq "" || $slack >= $::env(ECO_SKEW_BELOW)} {
    continue
  }
  set register [get_cells -of_objects $data_pin]
  if {[lsearch -exact $round_skewed [get_full_name $register]] >= 0} {
    continue
  }
  set clock_pin [get_pins -of_objects $register -filter "is_register_clock == 1"]
  # The SRAMs' Liberty does not mark them as macros, and a BUFx2 on an SRAM clock pin (42 fF) read 280 ps of
  # slew and put the macro 190 ps late in run 022. Their clocks are balanced on their own after the tree.
  if {[[[sta::sta_to_db_inst $register] getMaster] isBlock] || [llength $clock_pin] != 1} {
    continue
  }
  set launch [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $register -filter "direction == output"] {get_property $pin slack_max}]]
  set capture_hold [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $register -filter "direction == input && is_register_clock == 0"] {
    set hold [get_property $pin slack_min]
    expr {$hold eq "" ? 1e9 : $hold}
  }]]
  puts [format "useful skew: %s setup %.1f, launch %.1f, hold %.1f" [get_full_name $register] $slack $launch $capture_hold]
  if {$launch < $::env(ECO_SKEW_KEEP) || $capture_hold < $::env(ECO_SKEW_HOLD)} {
    puts "useful skew: [get_full_name $register] left as it is"
    continue
  }
  set location [[sta::sta_to_db_inst $register] getLocation]
  set buffer [insert_buffer -buffer_cell $::env(ECO_SKEW_CELL) -load_pins $clock_pin -buffer_name skew_buf -net_name skew_clk \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]]
  [[sta::sta_to_db_pin $clock_pin] getNet] setSigType CLOCK
  set_dont_touch $buffer
  lappend skewed [get_full_name $register]
  lappend round_skewed [get_full_name $register]
}
if {$skew_round < $skew_rounds && [llength $round_skewed]} {
  repair_setup_then_hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
}
}
set skewed [lsort -unique $skewed]
puts "useful skew: [llength $skewed] registers"

# useful skew at the clock gates
# In run 027 the enables of four front end gates missed by 12 to 22 ps after repair. A gate's clock pin
# comes about 200 ps before its registers, the depth of the tree behind it, so an enable from a port or a
# far register has that much less time. A gate whose enable stays under ECO_SKEW_BELOW takes the same buffer
# in front of its clock pin, which delays the gate and every register behind it, where the paths that those
# registers launch keep ECO_SKEW_KEEP of setup slack and the paths that they capture, with the enable,
# keep ECO_SKEW_HOLD of hold slack.
proc gated_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master] && $depth > 0} {
      set found [concat $found [gated_registers [[$inst findITerm Y] getNet] [expr {$depth - 1}]]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [$inst getName]
    }
  }
  return $found
}
set skewed_gates 0
foreach gate [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm GCLK] getNet] eq "NULL"} continue
  set enable [get_pins -quiet "[$gate getName]/ENA"]
  if {![llength $enable]} {
    error "useful skew: the timer has no pin [$gate getName]/ENA"
  }
  set slack [get_property $enable slack_max]
  if {$slack eq "" || $slack >= $::env(ECO_SKEW_BELOW)} continue
  set registers [gated_registers [[$gate findITerm GCLK] getNet] 12]
  if {![llength $registers]} continue
  set launch 1e9
  set capture_hold [get_property $enable slack_min]
  foreach name $registers {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set value [get_property $pin slack_max]
      if {$value ne ""} { set launch [expr {min($launch, $value)}] }
    }
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input && is_register_clock == 0"] {
      set value [get_property $pin slack_min]
      if {$value ne ""} { set capture_hold [expr {min($capture_hold, $value)}] }
    }
  }
  puts [format "useful skew: gate %s enable %.1f, %d registers, launch %.1f, hold %.1f" [$gate getName] $slack \
    [llength $registers] $launch $capture_hold]
  if {$launch < $::env(ECO_SKEW_KEEP) || $capture_hold < $::env(ECO_SKEW_HOLD)} {
    puts "useful skew: gate [$gate getName] left as it is"
    continue
  }
  set clock_pin [get_pins "[$gate getName]/CLK"]
  set location [$gate getLocation]
  set buffer [insert_buffer -buffer_cell $::env(ECO_SKEW_CELL) -load_pins $clock_pin -buffer_name skew_buf -net_name skew_clk \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]]
  [[sta::sta_to_db_pin $clock_pin] getNet] setSigType CLOCK
  set_dont_touch $buffer
  lappend skewed [get_full_name [get_cells [$gate getName]]]
  incr skewed_gates
}
puts "useful skew: $skewed_gates clock gates"
if {[llength $skewed]} {
  repair_setup_then_hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
  foreach name $skewed {
    set register [get_cells $name]
    puts [format "useful skew: %s setup now %.1f, hold now %.1f" $name \
      [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $register -filter "direction == input && is_register_clock == 0"] {get_property $pin slack_max}]] \
      [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $register -filter "direction == input && is_register_clock == 0"] {get_property $pin slack_min}]]]
  }
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

# buffered delay cells where a routed one breaks the slew limit
# Each queue address and write enable of the compact derivative drives two macros, and hold repair put its weakest
# delay cell on some of them, whose output slews the routed top read at up to 367 ps against the kit's 320 ps
# (run 046b). The kit's delay cells all have the same weak output stage, so a larger one does not help. Where
# ECO_DELAY_CELL_SLEW (ps) is set, a further round is also due while any slew limit is broken, and each delay cell
# whose output slew is over that figure drives its loads through a buffer (ECO_SLEW_BUFFER), which only adds delay.
proc buffered_delay_cells {limit} {
  set buffered 0
  foreach inst [get_cells -quiet -filter "ref_name =~ HB*xp67_ASAP7_75t_L"] {
    set output [get_pins [get_full_name $inst]/Y]
    set slew [get_property $output slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {![llength $loads]} continue
    set name slew_buf_[incr ::slew_buffers]
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $loads -buffer_name $name -net_name $name
    incr buffered
  }
  return $buffered
}
set slew_limit [expr {[env_var_exists_and_non_empty ECO_DELAY_CELL_SLEW] ? $::env(ECO_DELAY_CELL_SLEW) : ""}]
set ::slew_buffers 0

# further rounds where the routed wires of the new cells leave a hold miss
# The repair times its new cells on global routes. In run 037, with hold padded to the margin and no further, a
# port path that met 5 ps of hold on its global route read -3.5 ps once routed. Each further round extracts the
# routed metal again and, where an end is under HOLD_SLACK_MARGIN of hold, repairs setup and hold and routes once
# more, up to ECO_ROUNDS rounds in all.
for {set round 2} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
  }
  set hold [worst_slack -min]
  set slew_misses [expr {$slew_limit eq "" ? 0 : [sta::max_slew_violation_count]}]
  puts [format "eco round %d: setup %.1f, hold %.1f" $round [worst_slack -max] $hold]
  if {$hold >= $::env(HOLD_SLACK_MARGIN) && $slew_misses == 0} {
    break
  }
  global_route
  global_route -start_incremental
  repair_setup_then_hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
  if {$slew_limit ne ""} {
    puts "eco round $round: $slew_misses pins over their slew limit, [buffered_delay_cells $slew_limit] delay cells buffered"
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
check_placement
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
