set corner $::env(CORNER)
set report $::env(REPORT)
file mkdir $report
set figures [open $report/figures.txt w]

proc figure {name value} {
  puts $::figures "$name $value"
  flush $::figures
}

# kit views of the corner, then the memories
set lib_dir $::env(LIB_DIR)
foreach vt {LVT RVT SLVT} {
  foreach part [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                  SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$part
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/$::env(QUEUE_MACRO).lib

# both levels as netlists
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rast_top
set slices [get_cells u_slice_*]
if {[llength $slices] != 8} {
  error "[llength $slices] slice instances linked, 8 expected"
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    error "[get_full_name $slice] is linked to a Liberty cell, not to the slice netlist"
  }
}

# parasitics, each slice under its own instance
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# annotation
# An unannotated driver whose net has no load is a spare output (CON, SN, tie cells) and costs nothing.
report_parasitic_annotation -report_unannotated > $report/annotation.rpt
set file [open $report/annotation.rpt]
set text [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "no summary in the parasitic annotation report"
}
set loaded {}
set partial_drivers {}
set section unannotated
foreach line [split $text \n] {
  if {[string match "Found*partially*" $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "partial"} {
      lappend partial_drivers $name
      continue
    }
    if {$::env(TOP_SPEF) eq ""} {
      lappend loaded $name
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
      lappend loaded $name
    }
  }
}
figure unannotated_drivers $unannotated
figure unannotated_loaded_drivers [llength $loaded]
figure partially_annotated_drivers $partial
figure incomplete_examples [join [lrange [concat $partial_drivers $loaded] 0 2] ,]

# clock transition limits, as the SDC sets them
set clock_transition {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set objects [lindex $args end]
  if {"-data_path" ni $args} {
    foreach object $objects {
      if {$object eq [current_design] || (![catch {sta::object_type $object} type] && $type eq "Clock")} {
        lappend ::clock_transition [lindex $args end-1]
        break
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# clock gates held open by scan_en
# Where the case analysis holds a gate's SE at 1, sta takes the rising CLK to GCLK arc of the kit's ICG as
# disabled by the conditional arc, so every flip-flop behind the gate loses its clock. SE is made a don't-care
# there, which keeps the gate's arcs and changes nothing else, because scan_en has no input delay.
# The SDC's port budgets take their reference from the registers' clock arrival while the SDC is read, so the
# gates must be open by then: the SDC's set_case_analysis lines are applied first, the held gates found and
# made don't-care, and the SDC is read after that. In shift mode, gates found only after it (case analysis
# that the first pass missed) stop the check, since the reference would then be wrong.
proc held_gates {} {
  set held {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      lappend held [get_full_name $enable]
    }
  }
  return $held
}
set file [open $::env(SDC)]
set cases 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_case_analysis\s} $line]} {
    eval $line
    incr cases
  }
}
close $file
set held [held_gates]
if {[llength $held]} {
  set_logic_dc [get_pins $held]
}
figure case_lines_applied_first $cases

# constraints
# The tree is built, so the SDC's port budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set late [held_gates]
if {[llength $late]} {
  error "[llength $late] clock gates held open only after the SDC was read, such as [lindex $late 0]"
}
figure held_gates [llength $held]

# slack
figure setup_wns [worst_slack -max]
figure setup_tns [total_negative_slack -max]
figure hold_wns [worst_slack -min]
figure hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report/hold.rpt

# registers without a rising clock, whose checks the slack above leaves out
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string is double -strict [get_property $pin arrival_max_rise]] || abs([get_property $pin arrival_max_rise]) > 1e6} {
    lappend unclocked [get_full_name $pin]
  }
}
figure unclocked_registers [llength $unclocked]
figure unclocked_example [lindex $unclocked 0]

if {!$::env(CLOCK_REPORT)} {
  close $figures
  exit 0
}

# clock arrival from the clk port at every flip-flop and SRAM clock pin
set origin [sta::time_sta_ui [lindex [[get_clocks clk] waveform] 0]]
set sinks [all_registers -clock clk -edge_triggered -clock_pins]
set latencies {}
set slews {}
set counts [dict create top 0 slice 0 sram 0]
foreach pin $sinks {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at $name"
  }
  lappend latencies [list [expr {$arrival - $origin}] $name]
  lappend slews [list [get_property $pin slew_max] $name]
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
    dict incr counts sram
  } elseif {[string match u_slice_*/* $name]} {
    dict incr counts slice
  } else {
    dict incr counts top
  }
}
set latencies [lsort -real -index 0 $latencies]
set file [open $report/clock_pins.txt w]
foreach entry $latencies {
  puts $file [format "%.1f %s" {*}$entry]
}
close $file

set values [lmap entry $latencies {lindex $entry 0}]
dict for {kind count} $counts {
  figure clock_pins_$kind $count
}
figure clock_latency_min [lindex $values 0]
figure clock_latency_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
figure clock_latency_max [lindex $values end]
figure clock_earliest_pins [join [lmap entry [lrange $latencies 0 2] {lindex $entry 1}] ,]
figure clock_latest_pins [join [lmap entry [lreverse [lrange $latencies end-4 end]] {lindex $entry 1}] ,]
report_clock_latency -digits 1 > $report/clock_latency.rpt

# the same from the hclk port, for the AHB-Lite budgets
set origin [sta::time_sta_ui [lindex [[get_clocks hclk] waveform] 0]]
set values {}
foreach pin [all_registers -clock hclk -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  lappend values [expr {$arrival - $origin}]
}
if {![llength $values]} {
  error "no register on hclk"
}
set values [lsort -real $values]
figure hclk_pins [llength $values]
figure hclk_latency_min [lindex $values 0]
figure hclk_latency_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
figure hclk_latency_max [lindex $values end]

# clock pin slew, where the SDC limits it
figure clock_transition_limit [expr {[llength $clock_transition] ? [tcl::mathfunc::min {*}$clock_transition] : "none"}]
set slews [lsort -real -index 0 $slews]
figure clock_slew_max [lindex $slews end 0]
figure clock_slew_worst_pin [lindex $slews end 1]

# threshold voltage of the standard cells at each level, fill, taps and decaps aside; the netlist is the same at every corner
if {$corner ne "SS"} {
  close $figures
  exit 0
}
set totals [dict create top 0 slice 0]
set slvt [dict create top 0 slice 0]
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  set level [expr {[string match u_slice_*/* [get_full_name $cell]] ? "slice" : "top"}]
  dict incr totals $level
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr slvt $level
  }
}
foreach level {top slice} {
  figure cells_$level [dict get $totals $level]
  figure slvt_$level [dict get $slvt $level]
}
close $figures
