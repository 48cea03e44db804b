# release stage at the rings' end
# Each ring of the allocation loop takes its slice's releases through one register stage in the top. The
# placer put that stage beside its slice, up to 210 um east of the front end column, and the ring logic
# followed it, which stretched the loop through the pop and every ring's count (215 to 372 ps missed at
# placement in runs 022 to 032, most of it in wires). The stage is therefore fixed at the west end of the
# band beside the slice rows, north for the north row, so that the rings stay by the front end, and the long
# wire is on the stage's input from the queue reader, which has a whole cycle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rast_slice"} {
    lappend slices $inst
  }
}
set array_left [tcl::mathfunc::min {*}[lmap slice $slices {[$slice getBBox] xMin}]]
set north_edge [tcl::mathfunc::max {*}[lmap slice $slices {[$slice getBBox] yMax}]]
set south_edge [tcl::mathfunc::min {*}[lmap slice $slices {[$slice getBBox] yMin}]]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

# rows by height, and the fixed cells already in them
foreach row [$block getRows] {
  lappend stage_rows([[$row getBBox] yMin]) $row
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend stage_taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

proc stage_site {x y width} {
  upvar stage_rows stage_rows stage_taken stage_taken
  set best ""
  foreach row_y [array names stage_rows] {
    foreach row $stage_rows($row_y) {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      if {$x < [$box xMin] || $x > [$box xMax]} continue
      # on the row's own site grid, which a row cut at a macro's halo may start off the core's
      set start [expr {[$box xMin] + ($x - [$box xMin] + $site - 1) / $site * $site}]
      for {set step 0} {$step < 400} {incr step} {
        set left [expr {$start + $step * $site}]
        set right [expr {$left + $width}]
        if {$right > [$box xMax]} break
        set clear 1
        foreach span [expr {[info exists stage_taken($row_y)] ? $stage_taken($row_y) : {}}] {
          if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set cost [expr {abs($row_y - $y) + $left - $x}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $left]
          }
          break
        }
      }
    }
  }
  return $best
}

set placed 0
foreach inst [$block getInsts] {
  if {![regexp {^release_(valid|index)\\?\[(\d+)\\?\]} [$inst getName] -> kind bit]} continue
  set entry [expr {$kind eq "valid" ? $bit : $bit / $::env(RELEASE_INDEX_BITS)}]
  set slice [expr {$entry / 2}]
  set x [expr {$array_left + $halo}]
  set y [expr {$slice < 4 ? $north_edge + $halo : $south_edge - $halo - [[$inst getMaster] getHeight]}]
  set site [stage_site $x $y [[$inst getMaster] getWidth]]
  if {$site eq ""} {
    error "release stage: no room for [$inst getName]"
  }
  lassign $site cost row left
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend stage_taken([[$row getBBox] yMin]) [list $left [expr {$left + [[$inst getMaster] getWidth]}]]
  incr placed
}
if {$placed != 16 * (1 + $::env(RELEASE_INDEX_BITS))} {
  error "release stage: placed $placed registers, expected [expr {16 * (1 + $::env(RELEASE_INDEX_BITS))}]"
}
puts "release stage: $placed registers fixed at the west end of the bands"
