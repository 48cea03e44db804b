source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# every endpoint with its worst path's start, slack and clock arrivals, at the one corner loaded
set side [expr {[lindex $::env(CORNERS) 0] eq "fast" ? "min" : "max"}]
set out [open $::env(RETIME_ENDS) w]
foreach path [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set end [get_full_name [$path pin]]
  set start [get_full_name [$path startpoint]]
  puts $out [format "%s\t%s\t%.1f" $end $start [expr {[$path slack] * 1e12}]]
}
close $out
puts [format "%s: worst %.1f ps" $side [worst_slack -$side]]
