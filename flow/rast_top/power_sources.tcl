set bump_pitch 40.0
set pad_size 16.0
set points_per_strap 3

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# M9 straps of each net
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        set x [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
        lappend straps($net) $x
        set span [list [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
        if {[info exists strap_extent($net,$x)]} {
          set span [list [expr {min([lindex $span 0], [lindex $strap_extent($net,$x) 0])}] \
                         [expr {max([lindex $span 1], [lindex $strap_extent($net,$x) 1])}]]
        }
        set strap_extent($net,$x) $span
      }
    }
  }
  set straps($net) [lsort -real -unique $straps($net)]
}

# staggered bump array, VSS half a pitch off VDD in both directions
# Each bump is fed at several points on every strap of its net under the pad, since the thin M9
# under a single point would add drop that the pad does not have.
set out [open $::env(REPORTS_DIR)/power_sources.toml w]
foreach net {VDD VSS} offset [list [expr {$bump_pitch / 4}] [expr {3 * $bump_pitch / 4}]] {
  set points {}
  for {set y $offset} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
    for {set x $offset} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
      foreach strap $straps($net) {
        if {abs($strap - $x) > $pad_size / 2} {
          continue
        }
        # a pad at the die's edge feeds only the part of the strap under it
        lassign $strap_extent($net,$strap) bottom top
        for {set point 0} {$point < $points_per_strap} {incr point} {
          set point_y [expr {$y - $pad_size / 2 + $pad_size * ($point + 0.5) / $points_per_strap}]
          if {$point_y < $bottom || $point_y > $top} continue
          lappend points [format {["M9", %.3f, %.3f]} $strap $point_y]
        }
      }
    }
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out
