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
