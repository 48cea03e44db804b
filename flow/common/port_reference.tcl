source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

# the routed metal, as the stage that reads the result extracts it
set scratch $::env(PORT_REFERENCE).work
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $scratch.spef
read_spef $scratch.spef

# the constraints as one corner alone reads them, after its parasitics
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 6 $scratch.sdc

# keep the port delays of this corner's side, with the reference pins that this corner chose
set side [expr {[lindex $::env(CORNERS) 0] eq "fast" ? "-min" : "-max"}]
set source [open $scratch.sdc]
set out [open $::env(PORT_REFERENCE) w]
set count 0
while {[gets $source line] >= 0} {
  if {[regexp {^set_(input|output)_delay } $line] && [string first " $side " $line] > 0 && [string first "-reference_pin" $line] > 0} {
    puts $out $line
    incr count
  }
}
close $source
close $out
file delete $scratch.spef $scratch.sdc
if {!$count} {
  error "no port delay with a reference pin at [lindex $::env(CORNERS) 0]"
}
puts "port reference: $count delays at [lindex $::env(CORNERS) 0]"
