source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# scan_out buffers left without a load
# The top's RTL ties its scan outputs low through one buffer each. Once the chains drive the ports
# those buffers drive nothing, and they are removed with their nets. The spare buffers, also without a
# load, are dont_touch and stay.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "scan: $removed buffers without a load removed"

# scan input buffers
# In the compact derivative's first routed top the timing-driven placement took out the port buffer between
# scan_in[44] and its chain head, which sign-off's electrical check refuses (run 046b). Where KEEP_SCAN_PORT_BUFFERS
# names ports, each gets its buffer once the chains are stitched, kept from every repair as the reset inputs' are.
if {[info exists ::env(KEEP_SCAN_PORT_BUFFERS)]} {
  foreach port $::env(KEEP_SCAN_PORT_BUFFERS) {
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {![llength $loads]} {
      error "scan: $port drives nothing after the stitch"
    }
    set name [string map {[ _ ] ""} $port]
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins $loads -buffer_name ${name}_buffer \
      -net_name ${name}_buffered]
    set_dont_touch $buffer
    set_dont_touch [get_nets [$net getName]]
    puts "scan: port buffer [get_full_name $buffer] on $port"
  }
}
