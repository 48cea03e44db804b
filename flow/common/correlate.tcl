source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# a folder of altered Liberty, such as sign-off's OUT/liberty, stands in for the kit's files it holds
if {[env_var_exists_and_non_empty CORR_LIBERTY]} {
  set altered [expr {$::env(CORR_LIBERTY) eq "signoff" ? "$::env(CORR_SIGNOFF)/liberty" : $::env(CORR_LIBERTY)}]
  foreach corner $::env(CORNERS) {
    set key "[string toupper $corner]_LIB_FILES"
    set ::env($key) [lmap file $::env($key) {
      expr {[file exists $altered$file] ? "$altered$file" : $file}
    }]
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CORR_ODB)

# parasitics: a SPEF as given, or a fresh extraction of the loaded copy with the cut resistances set
set facts $::env(CORR_FACTS)
set spef $::env(CORR_SPEF)
if {$spef eq "extract"} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::env(CORR_CUTS) {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(CORR_EXTRACT_ARGS)
  set spef [file rootname $facts].spef
  write_spef $spef
}

# The flow reads the SDC before the parasitics. Sign-off reads the SPEF first and again after the SDC,
# so that the SDC's reference pins for port delays follow the extracted tree.
set order [expr {[env_var_exists_and_non_empty CORR_ORDER] ? $::env(CORR_ORDER) : "flow"}]
if {$order eq "signoff"} {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
read_spef $spef
set_propagated_clock [all_clocks]

set out [open $facts.partial w]
set corner [lindex $::env(CORNERS) 0]
puts $out "session\t$corner\t$::env(CORR_SPEF)"

# unannotated drivers, counted as the report lists them
report_parasitic_annotation -report_unannotated > $facts.annotation
set stream [open $facts.annotation]
set annotation [read $stream]
close $stream
file delete $facts.annotation
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
  error "cannot read report_parasitic_annotation"
}
puts $out "unannotated\t$unannotated"

# reference pins of the port delays, as the timer holds them
write_sdc -no_timestamp $facts.sdc
set stream [open $facts.sdc]
set references {}
foreach line [split [read $stream] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> kind clock pin]} {
    dict set references $clock $pin
  }
}
close $stream
file delete $facts.sdc
dict for {clock pin} $references {
  puts $out "reference\t$clock\t$pin"
}

proc ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

proc clock_pin_of {pin} {
  set inst [get_property $pin instance]
  foreach candidate [get_pins -of_objects $inst] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

# early, late and mean rising arrival at a clock pin
set clock_pins {}
proc clock_arrival {pin} {
  global clock_pins
  set name [get_full_name $pin]
  if {![dict exists $clock_pins $name]} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set clock_pins $name [list $early $late [expr {($early + $late) / 2.0}]]
  }
  return [dict get $clock_pins $name]
}

proc master_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_property $pin instance] ref_name]
}

# endpoints of sign-off
set missing 0
set endpoints [open $::env(CORR_ENDPOINTS)]
while {[gets $endpoints line] >= 0} {
  lassign [split $line \t] side role end_name start_name
  set end_pin [get_pins -quiet $end_name]
  if {![llength $end_pin]} {
    set end_pin [get_ports -quiet $end_name]
  }
  if {![llength $end_pin]} {
    puts "missing endpoint $side $end_name"
    incr missing
    continue
  }

  # the endpoint's worst path, and the path from sign-off's startpoint, which the parts compare
  set worst_ends [find_timing_paths -path_delay $side -to $end_pin -group_path_count 1 -endpoint_path_count 1]
  set start_pin [get_pins -quiet $start_name]
  if {[llength $start_pin]} {
    set from [list -from [get_property $start_pin instance] -through $start_pin]
  } else {
    set from [list -from [get_ports -quiet $start_name]]
  }
  set path_ends {}
  if {[llength [lindex $from 1]]} {
    set path_ends [find_timing_paths -path_delay $side {*}$from -to $end_pin -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $worst_ends] || ![llength $path_ends]} {
    puts "untimed endpoint $side $end_name from $start_name"
    incr missing
    continue
  }
  set worst_end [lindex $worst_ends 0]
  set worst_start [get_full_name [get_property [lindex [get_property $worst_end points] 0] pin]]
  set path_end [lindex $path_ends 0]
  set points [get_property $path_end points]
  set start_pin [get_property [lindex $points 0] pin]
  set start_name [get_full_name $start_pin]

  # launch: the register's clock pin, or the reference pin of the input's clock
  if {[get_property $start_pin is_port]} {
    set clock [get_full_name [get_property $path_end startpoint_clock]]
    set launch_pin [expr {[dict exists $references $clock] ? [get_pins [dict get $references $clock]] : ""}]
  } else {
    set launch_pin [clock_pin_of $start_pin]
  }
  if {$launch_pin eq ""} {
    set launch_name -
    set launch 0.0
    set launch_mean 0.0
  } else {
    set launch_name [get_full_name $launch_pin]
    lassign [clock_arrival $launch_pin] early late launch_mean
    set launch [expr {$side eq "max" ? $late : $early}]
  }

  # data path: cell arcs end on an output pin, wires on an input pin or an output port
  set previous [get_property [lindex $points 0] arrival]
  set offset [expr {$previous - $launch}]
  set cells 0.0
  set nets 0.0
  set stages 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous}]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set cells [expr {$cells + $delay}]
      incr stages
    } else {
      set nets [expr {$nets + $delay}]
    }
    set previous $arrival
  }

  # capture: the endpoint's clock pin, or the reference pin for an output
  set capture_path [$path_end target_clk_path]
  set capture_name -
  set capture_mean 0.0
  if {$capture_path ne "NULL" && $capture_path ne ""} {
    set capture_pin [$capture_path pin]
    if {[get_property $capture_pin is_port] && [dict exists $references [get_full_name [get_property $path_end endpoint_clock]]]} {
      set capture_pin [get_pins [dict get $references [get_full_name [get_property $path_end endpoint_clock]]]]
    }
    set capture_name [get_full_name $capture_pin]
    set capture_mean [lindex [clock_arrival $capture_pin] 2]
  }

  puts $out [join [list end $side $role $end_name $start_name [master_of $start_pin] [master_of $end_pin] \
    $launch_name $capture_name [ps [$path_end slack]] [format %.4f $launch] [format %.4f $launch_mean] \
    [format %.4f $offset] [format %.4f $cells] [format %.4f $nets] $stages \
    [ps [$path_end target_clk_delay]] [format %.4f $capture_mean] [ps [$path_end crpr]] [ps [$path_end margin]] \
    [ps [$path_end target_clk_time]] [ps [$worst_end slack]] [$path_end check_role] $worst_start] \t]
}
close $endpoints

dict for {name times} $clock_pins {
  puts $out [join [concat clock_pin $name [lmap time $times { format %.4f $time }]] \t]
}
close $out

# the facts file exists only for a session that timed every endpoint
if {$missing} {
  error "$missing endpoints of sign-off not found or not timed"
}
file rename -force $facts.partial $facts
puts "correlation facts: [dict size $clock_pins] clock pins, $facts"
