# repair settings of the level, for the floorplan's own repair
source_env_var_if_exists LAYOUT_SETTINGS_TCL

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area, every flip-flop counted as its scan twin
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    set master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# core at 62% utilization, snapped to whole sites and to pairs of rows
set utilization 0.62
set height_to_width 0.75
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {$area / $utilization}]
set width [expr {$site_width * ceil(sqrt($core_area / $height_to_width) / $site_width)}]
set height [expr {2 * $row_height * ceil($core_area / $width / (2 * $row_height))}]

# the 1.50 GHz grade keeps release 1.2's core, so that the slice drops in where release 1.2's sits
if {[info exists ::env(SLICE_CORE_SIZE)]} {
  lassign $::env(SLICE_CORE_SIZE) width height
}

# die with room for the pins around the core
set margin 1.08
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts [format "slice outline: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" $area $width $height $die_width $die_height]
