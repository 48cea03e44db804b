source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set corner [lindex $::env(CORNERS) 0]

proc worst_path {kind from to what} {
  global corner
  set from_args [expr {[llength $from] ? [list -from $from] : {}}]
  set paths [find_timing_paths -path_delay $kind -corner $corner {*}$from_args -to $to -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $kind path $what"
  }
  return [lindex $paths 0]
}

proc some_pins {pattern what} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    error "no pins of $what ($pattern)"
  }
  return $pins
}

proc some_cells {pattern what} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    error "no cells of $what ($pattern)"
  }
  return $cells
}

proc row {name from to what} {
  set setup [worst_path max $from $to $what]
  set hold [worst_path min $from $to $what]
  return [format "%-40s %6.1f %6.1f  %-56s %s" $name \
    [get_property $setup slack] [get_property $hold slack] \
    [get_full_name [get_property $setup endpoint]] [get_full_name [get_property $setup startpoint]]]
}

set header [format "%-40s %6s %6s  %-56s %s" path setup hold "worst setup endpoint" startpoint]

# each read port ends at its operand register
set lines [list "Register file ports at the $corner corner, extracted parasitics, times in ps" "" "Read ports" "" $header]
foreach port $::env(PRF_READ_PORTS) {
  set operands [some_pins [list $port/u_read.coef\[*\]*/D $port/u_read.id\[*\]*/D] "the operand register of $port"]
  lappend lines [row $port {} $operands "into the operand register of $port"]
}

# the write port: the prf_* inputs into the write register, that register into the entries and their
# clock gates, and a written entry into every read port's operand register in the next cycle
set write_register [some_cells {u_prf.data[*]* u_prf.index[*]* u_prf.write_valid*} "the write register"]
set entries [some_cells {u_prf.g_entry[*].stored[*]*} "the entries"]
lappend lines "" "Write port" "" $header
lappend lines [row "prf_* to write register" [get_ports prf_*] \
  [some_pins {u_prf.data[*]*/D u_prf.index[*]*/D u_prf.write_valid*/D} "the write register"] "from the prf_* inputs"]
lappend lines [row "write register to entry data" $write_register \
  [some_pins {u_prf.g_entry[*].stored[*]*/D} "the entries"] "into the entries"]
lappend lines [row "write register to entry clock gates" $write_register \
  [some_pins {u_prf.g_entry[*].u_gate.u_icg/ENA} "the entry clock gates"] "into the entry clock gates"]
foreach port $::env(PRF_READ_PORTS) {
  set operands [some_pins [list $port/u_read.coef\[*\]*/D $port/u_read.id\[*\]*/D] "the operand register of $port"]
  lappend lines [row "entry to $port" $entries $operands "from an entry into $port"]
}

set report [open $::env(PRF_REPORT) w]
puts $report [join $lines \n]
close $report
