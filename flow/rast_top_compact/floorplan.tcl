proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# slice row channel at mid-height
set channel_height 9.6
set core_middle [expr {($core_bottom + $core_top) / 2}]
set channel_bottom [expr {$core_middle - $channel_height / 2}]
set channel_top [expr {$core_middle + $channel_height / 2}]

# coarse depth columns
# Three macros of a column fill 256.32 um of the 272.16 um core, so a column of three stands across the slice row
# channel: one macro against each core edge and one centred on the channel. The last column holds two, against the
# core edges, and leaves the channel's height free at the front end.
set depth_rams [instances_of fakeram7_256x256]
if {[llength $depth_rams] != 8} {
  error "floorplan: expected 8 fakeram7_256x256, found [llength $depth_rams]"
}
lassign [master_size [lindex $depth_rams 0]] depth_width depth_height
set column_sizes {3 3 2}
set stack_gap 2.16
set middle_y [expr {$core_middle - $depth_height / 2}]
if {$middle_y - $core_bottom - $depth_height < $stack_gap} {
  error "floorplan: three depth macros do not fit in the core height"
}
# the middle macro stays on the macros' pin grid, a whole number of M4 pitches from the core edge
set pin_pitch 0.048
set middle_y [expr {$core_bottom + round(($middle_y - $core_bottom) / $pin_pitch) * $pin_pitch}]

set edge_logic_width 21.6
set column_logic_width 16.2
set column_x {}
set next 0
set x [expr {$core_left + $edge_logic_width}]
foreach size $column_sizes {
  lappend column_x $x
  set rows [expr {$size == 3 ? [list [expr {$core_top - $depth_height}] $middle_y $core_bottom] \
                             : [list [expr {$core_top - $depth_height}] $core_bottom]}]
  foreach y $rows {
    place_block [lindex $depth_rams $next] $x $y R0
    incr next
  }
  set x [expr {$x + $depth_width + $column_logic_width}]
}
set west_region_right [expr {[lindex $column_x end] + $depth_width}]

# slice array
set slices [instances_of rast_slice]
if {[llength $slices] != 8} {
  error "floorplan: expected 8 rast_slice, found [llength $slices]"
}
lassign [master_size [lindex $slices 0]] slice_width slice_height
set slice_gap 4.32
set array_width [expr {4 * $slice_width + 3 * $slice_gap}]
set array_left [expr {$core_right - $array_width}]
set front_width [expr {$array_left - $west_region_right}]
if {$front_width < 60.0} {
  error "floorplan: $front_width um left for the front end between the depth columns and the slices"
}

foreach slice $slices {
  set index [lindex [split [$slice getName] _] end]
  set column [expr {$index % 4}]
  set x [expr {$array_left + $column * ($slice_width + $slice_gap)}]
  if {$index < 4} {
    place_block $slice $x $channel_top R0
  } else {
    place_block $slice $x [expr {$channel_bottom - $slice_height}] MX
  }
}

# queue macros in the outer strips
proc queue_ram_of {slice pin_name} {
  set iterm [$slice findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "floorplan: [$slice getName]/$pin_name is not connected"
  }
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      return $inst
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set iterm $term
        break
      }
    }
  }
  error "floorplan: no fakeram_256x64 drives [$slice getName]/$pin_name"
}

set queue_rams [instances_of fakeram_256x64]
if {[llength $queue_rams] != 32} {
  error "floorplan: expected 32 fakeram_256x64, found [llength $queue_rams]"
}
lassign [master_size [lindex $queue_rams 0]] queue_width queue_depth
set north_band [expr {$core_top - $queue_depth - $channel_top - $slice_height}]
if {$north_band < 4.32} {
  error "floorplan: $north_band um between the slice rows and the queue macros"
}

# A slice's four macros, the low and high half of its left queue and then of its right one, stand in a row two
# halos apart from two halos inside the slice's west edge, so that every pin face on a macro's west edge has a gap
# clear of rows. rd_out of each half then runs along the band to that half's tile_*_entry pins. South macros are
# mirrored to bring rd_out next to the slice.
set queue_gap 4.32
set placed_queues {}
foreach slice $slices {
  set index [lindex [split [$slice getName] _] end]
  set slice_left [ord::dbu_to_microns [[$slice getBBox] xMin]]
  set position 0
  foreach view {left right} {
    foreach bit {0 64} {
      set ram [queue_ram_of $slice "tile_${view}_entry\[$bit\]"]
      set x [expr {$slice_left + $queue_gap + $position * ($queue_width + $queue_gap)}]
      if {$x + $queue_width > $slice_left + $slice_width} {
        error "floorplan: no room over [$slice getName] for [$ram getName]"
      }
      if {$index < 4} {
        place_block $ram $x [expr {$core_top - $queue_depth}] R0
      } else {
        place_block $ram $x $core_bottom MX
      }
      lappend placed_queues $ram
      incr position
    }
  }
}

if {[llength [lsort -unique $placed_queues]] != 32} {
  error "floorplan: queue macros do not map one to one onto the slices' entry ports"
}
set macros [concat $depth_rams $queue_rams $slices]
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "floorplan: [$first getName] overlaps [$second getName]"
    }
  }
}

# slice row channel
# Kept free of logic by the global placer for the clock trunk and the drivers of the slices' inner pins.
# The blockage is soft because the channel's taps and end caps are fixed inside it.
create_blockage -region [list $array_left $channel_bottom $core_right $channel_top] -soft

# outer strips
# The caps keep the front end out of the strips during global placement and are removed after it, because the
# legaliser's check refuses the taps that lie under them. A strip has 7,380 um^2 of rows here, against 24,333 in
# release 1.2, whose strips hold about 1,850 um^2 of cells each. At release 1.2's 25% the first placement pushed
# 1,480 um^2 of queue cells into the front end and the loops through them missed by up to 233 ps, so the cap
# leaves room for about twice the strip's logic.
set strip_density 50
create_blockage -region [list $array_left $core_bottom $core_right [expr {$channel_bottom - $slice_height}]] \
  -max_density $strip_density
create_blockage -region [list $array_left [expr {$channel_top + $slice_height}] $core_right $core_top] \
  -max_density $strip_density
