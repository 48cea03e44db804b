# the flow sources this inside a procedure, so the state that procedures share is global
set block [ord::get_db_block]
set ::spare_dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::spare_dbu}]
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no cell $name in the libraries"
  }
  return $master
}

# group mix: SPARE_GROUP holds pairs of cell and count, SPARE_TIE drives every input of a group
set group {}
set group_width 0
foreach {name count} $::env(SPARE_GROUP) {
  set master [master_of $name]
  lappend group $master $count
  set group_width [expr {$group_width + $count * [$master getWidth]}]
}
set tie_master [master_of $::env(SPARE_TIE)]
set group_width [expr {$group_width + [$tie_master getWidth]}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set group_area [expr {[um $group_width] * [um $row_height]}]

# standard cell area of the design's own logic, flip-flops as placed (already swapped to scan flip-flops)
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# rows outside the clock trunk's corridor, which is the one soft blockage without a density cap
set ::spare_corridors {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend ::spare_corridors [$blockage getBBox]
  }
}
proc in_corridor {x0 y0 x1 y1} {
  foreach box $::spare_corridors {
    if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_corridor [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  lappend ::spare_rows_at([$box yMin]) $row
  lappend extents([$box xMin],[$box xMax]) [list [$box yMin] [$box yMax]]
}
set ::spare_row_ys [lsort -integer [array names ::spare_rows_at]]

# regions: runs of abutting rows of one extent, that is the standard cell areas between the macros
set regions {}
foreach extent [array names extents] {
  lassign [split $extent ,] left right
  set run {}
  foreach span [lsort -integer -index 0 $extents($extent)] {
    if {[llength $run] && [lindex $span 0] != [lindex $run 3]} {
      lappend regions $run
      set run {}
    }
    set run [expr {[llength $run] ? [lreplace $run 3 3 [lindex $span 1]] : [list $left [lindex $span 0] $right [lindex $span 1]]}]
  }
  lappend regions $run
}

# spacing: each region takes a regular grid whose cells have a diagonal of at most twice SPARE_DISTANCE, so
# that no point of the region is farther than that from the point its group stands at
proc region_grid {region spacing} {
  lassign $region left bottom right top
  if {[um [expr {$right - $left}]] < $::spare_group_length} {
    return {0 0}
  }
  return [list [expr {int(ceil([um [expr {$right - $left}]] / $spacing))}] \
               [expr {int(ceil([um [expr {$top - $bottom}]] / $spacing))}]]
}
set ::spare_group_length [um $group_width]
set spacing [expr {sqrt(2.0) * $::env(SPARE_DISTANCE)}]

# cells already fixed in the rows (taps), by row
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::spare_taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc free_span {row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set left [expr {[$box xMin] + $site * round(double($x - $width / 2 - [$box xMin]) / $site)}]
  set spans [expr {[info exists ::spare_taken([$box yMin])] ? $::spare_taken([$box yMin]) : {}}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$left + $step * $site}] [expr {$left - $step * $site}]] {
      set right [expr {$candidate + $width}]
      if {$candidate < [$box xMin] || $right > [$box xMax]} continue
      if {[in_corridor $candidate [$box yMin] $right [$box yMax]]} continue
      set clear 1
      foreach span $spans {
        if {$candidate < [lindex $span 1] && [lindex $span 0] < $right} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return ""
}

# the row nearest a grid point that has room for a group
proc group_site {x y width} {
  set best ""
  foreach row_y $::spare_row_ys {
    if {abs($row_y - $y) > $::spare_spacing_dbu / 4} continue
    foreach row $::spare_rows_at($row_y) {
      set box [$row getBBox]
      if {$x < [$box xMin] || $x > [$box xMax]} continue
      set left [free_span $row $x $width]
      if {$left eq ""} continue
      set cost [expr {abs($row_y - $y) + abs($left + $width / 2 - $x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $left]
      }
    }
  }
  return $best
}

set ::spare_spacing_dbu [expr {round($spacing * $::spare_dbu)}]
set points {}
foreach region [lsort -integer -index 1 [lsort -integer -index 0 $regions]] {
  lassign [region_grid $region $spacing] columns lines
  lassign $region left bottom right top
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$left + ($column + 0.5) * ($right - $left) / $columns}] \
                           [expr {$bottom + ($line + 0.5) * ($top - $bottom) / $lines}]]
    }
  }
}

set placed 0
foreach point $points {
  lassign $point x y
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set site [group_site $x $y $group_width]
  if {$site eq ""} {
    error [format "spare cells: no room for a group near %.2f %.2f" [um $x] [um $y]]
  }
  lassign $site cost row left
  set bottom [[$row getBBox] yMin]
  set orient [$row getOrient]
  set name spare_$placed

  # tie cell first, then the spares, abutted left to right
  set tie_net [odb::dbNet_create $block ${name}_low]
  set cells [list [list $tie_master ${name}_tie]]
  foreach {master count} $group {
    for {set copy 0} {$copy < $count} {incr copy} {
      set function [string tolower [regsub {x[0-9p]+(f)?_ASAP7.*$} [$master getName] {}]]
      lappend cells [list $master ${name}_${function}_$copy]
    }
  }
  set cursor $left
  foreach cell $cells {
    lassign $cell master inst_name
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient $orient
    $inst setLocation $cursor $bottom
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      } elseif {$master eq $tie_master && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    set cursor [expr {$cursor + [$master getWidth]}]
  }
  lappend ::spare_taken($bottom) [list $left $cursor]
  incr placed
}

global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

set spare_area [expr {$placed * $group_area}]
puts [format "spare cells: %d groups of %d cells in %d regions at a %.2f um spacing, %.1f um2 = %.2f%% of %.1f um2 of logic" \
  $placed [llength $cells] [llength $regions] $spacing $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area]
