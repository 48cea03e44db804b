# every signal pin where release 1.2's top has it, from the list that flow/common/pin_list.py wrote
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stream [open $::env(PIN_LIST)]
set count 0
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign [split $line "\t"] name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: no port $name"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pins: no layer $layer_name"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
  $pin setPlacementStatus FIRM
  incr count
}
close $stream
set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]]} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no place in the list, [lindex $unplaced 0] first"
}
puts "pins: $count placed as release 1.2 has them"
