set level $::env(LEVEL)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc verdict {ok text} {
  if {$ok} {
    puts "pass $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc config_value {name} {
  set file [open $::env(CONFIG)]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  if {![regexp -line "^export $name\\s*\\??=(.*)$" $text -> value]} {
    error "$name is not set in $::env(CONFIG)"
  }
  return [string trim $value]
}

# pin side of a port: the die edge nearest to its first pin
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [dict create \
    west [expr {$x - [$::die xMin]}] east [expr {[$::die xMax] - $x}] \
    south [expr {$y - [$::die yMin]}] north [expr {[$::die yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

proc check_sides {patterns side {except {}}} {
  set wrong {}
  set count 0
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {$name in $except} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr count
        if {[llength [$bterm getBPins]] == 0 || [pin_side $bterm] ne $side} {
          lappend wrong $name
        }
        break
      }
    }
  }
  verdict [expr {$count > 0 && [llength $wrong] == 0}] "$count pins of [join $patterns ,] on the $side edge[expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]"
}

# routing layers of the flow and of the wires
set top_layer [config_value MAX_ROUTING_LAYER]
set expected_layer [dict get {rast_slice M6 rast_top M7} $level]
verdict [expr {$top_layer eq $expected_layer}] "top routing layer $top_layer, planned $expected_layer"
set limit [[[ord::get_db_tech] findLayer $expected_layer] getRoutingLevel]
set above {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} {
    lappend above [$layer getName]
  }
}

# signal wires, read from the DEF's NETS section, since the database keeps them as encoded wires
set segments 0
set high {}
set file [open $::env(DEF)]
set in_nets 0
set net ""
while {[gets $file line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[string match "END NETS*" $line]} break
  regexp {^\s*- (\S+)} $line -> net
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
    incr segments
    if {$layer in $above && [lindex $high end] ne $net} {
      lappend high $net
    }
  }
}
close $file
verdict [expr {$segments > 0 && [llength $high] == 0}] "$segments routed signal segments, none above $expected_layer[expr {[llength $high] ? ", found on [llength $high] nets: [lrange $high 0 4]" : ""}]"

# scan chains: count the flip-flops from each scan_in to its scan_out, through buffers
proc next_scan_flop {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  if {$depth == 0} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
      set found [next_scan_flop [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return "NULL"
}

# a net that reaches the port, through buffers
proc reaches_port {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc reaches_block {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      return 1
    }
    if {$depth > 0 && [$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
      if {[reaches_block [[$inst findITerm Y] getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# flip-flops from scan_in to scan_out, or -1 for a chain inside a hardened block
proc chain_length {port} {
  set net [[$::block findBTerm $port] getNet]
  if {[reaches_block $net 40]} {
    return -1
  }
  set length 0
  while {$net ne "NULL" && $length < 100000} {
    set flop [next_scan_flop $net 40]
    if {$flop eq "NULL"} break
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  set out [string map {scan_in scan_out} $port]
  if {$net eq "NULL" || ![reaches_port $net $out 40]} {
    return 0
  }
  return $length
}
set chains 0
set shortest 100000
set longest 0
set blocks 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    set length [chain_length [$bterm getName]]
    if {$length < 0} {
      incr blocks
      continue
    }
    incr chains
    set shortest [expr {min($shortest, $length)}]
    set longest [expr {max($longest, $length)}]
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set chain_limit 1700
verdict [expr {$flops == 0 || ($chains > 0 && $shortest > 0 && $longest <= $chain_limit)}] "$chains scan chains from scan_in to scan_out, $shortest to $longest flip-flops of $flops scan flip-flops (at most $chain_limit), $blocks into hardened blocks"

# the top's own chains stay shorter than the slice's longest, taken from the slice's check
if {$level eq "rast_top"} {
  set slice_longest ""
  if {[info exists ::env(SLICE_CHECK_LOG)] && [file readable $::env(SLICE_CHECK_LOG)]} {
    set file [open $::env(SLICE_CHECK_LOG)]
    regexp -line {^pass \d+ scan chains from scan_in to scan_out, \d+ to (\d+) flip-flops} [read $file] -> slice_longest
    close $file
  }
  verdict [expr {$slice_longest ne "" && $longest < $slice_longest}] "longest own chain $longest flip-flops, shorter than the slice's longest ([expr {$slice_longest eq "" ? "not found in the slice's check" : $slice_longest}])"
}

if {$level eq "rast_slice"} {
  # utilization over the core
  set core [$block getCoreArea]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
  verdict [expr {$utilization >= 60.0 && $utilization <= 75.0}] [format "utilization %.1f%% (outline from 62%%, layout 60 to 75%%)" $utilization]

  # pin sides
  check_sides {tile_left_* tile_right_* prf_* cov_left_* cov_right_*} north
  check_sides {clk rst_n scan_en} south
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  verdict [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle) < 5 * $dbu}] "clk pin within 5 um of the middle of the inner edge"
} else {
  # macros: orientation and region
  set slices {}
  set rams {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "rast_slice"} {
      lappend slices $inst
    } elseif {[string match fakeram* $master]} {
      lappend rams $inst
    }
  }
  # the compact derivative builds each queue from two half-width macros in a shorter outline
  set plan [expr {[info exists ::env(FLOORPLAN_PLAN)] ? $::env(FLOORPLAN_PLAN) : "block"}]
  set planned_rams [dict get {block 24 compact 40} $plan]
  verdict [expr {[llength $slices] == 8}] "[llength $slices] slice instances (8)"
  verdict [expr {[llength $rams] == $planned_rams}] "[llength $rams] SRAM macros ($planned_rams)"

  # outline
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set ratio [expr {$die_width / $die_height}]
  set outline [format "outline %.3f x %.3f um, %.0f um2, %.3f:1" $die_width $die_height [expr {$die_width * $die_height}] $ratio]
  if {$plan eq "compact"} {
    verdict [expr {$die_width * $die_height <= 180000 && abs($ratio - 2.32) < 0.005}] "$outline (at most 180000 um2, planned 2.32:1)"
  } else {
    puts "note $outline"
  }

  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set array_left [$die xMax]
  foreach slice $slices {
    set box [$slice getBBox]
    set north [expr {[$box yMin] >= $middle_y - 20 * $dbu}]
    set orient [$slice getOrient]
    set want [expr {$north ? "R0" : "MX"}]
    verdict [expr {$orient eq $want && [$slice isFixed]}] "[$slice getName] at [format %.1f [um [$box xMin]]] [format %.1f [um [$box yMin]]] $orient, planned $want, fixed"
    set array_left [expr {min($array_left, [$box xMin])}]
  }

  # channels between adjacent slices, the one between the rows included
  set widest 0
  foreach first $slices {
    set a [$first getBBox]
    foreach second $slices {
      if {$first eq $second} continue
      set b [$second getBBox]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      if {$overlap_y > 0 && [$b xMin] >= [$a xMax]} {
        set gap [expr {[$b xMin] - [$a xMax]}]
        if {$gap < 50 * $dbu} { set widest [expr {max($widest, $gap)}] }
      }
      if {$overlap_x > 0 && [$b yMin] >= [$a yMax]} {
        set gap [expr {[$b yMin] - [$a yMax]}]
        if {$gap < 50 * $dbu} { set widest [expr {max($widest, $gap)}] }
      }
    }
  }
  verdict [expr {$widest <= 12 * $dbu}] [format "widest channel between adjacent slices %.2f um (at most 12)" [um $widest]]

  foreach ram $rams {
    set box [$ram getBBox]
    set master [[$ram getMaster] getName]
    set orient [$ram getOrient]
    set unrotated [expr {$orient in {R0 MX}}]
    if {$master eq "fakeram7_256x256"} {
      set placed [expr {[$box xMax] <= $array_left}]
      set where "west region"
    } else {
      set placed [expr {[$box xMin] >= $array_left && ([$box yMin] >= $middle_y + 70 * $dbu || [$box yMax] <= $middle_y - 70 * $dbu)}]
      set where "outer strip"
    }
    verdict [expr {$unrotated && $placed && [$ram isFixed]}] "[$ram getName] $orient in the $where"
  }

  # macros where the derivative's plan puts them: depth macros in columns of 3, 3 and 2 from the edge logic, queue
  # macros four a slice from two halos inside its west edge, two halos apart, against the core edge
  if {$plan eq "compact"} {
    set core [$block getCoreArea]
    set core_left [um [$core xMin]]
    set core_bottom [um [$core yMin]]
    set core_top [um [$core yMax]]
    set depth_height 84.0
    set middle [expr {$core_bottom + round((($core_bottom + $core_top) / 2 - $depth_height / 2 - $core_bottom) / 0.048) * 0.048}]
    set column_rows [list [list [expr {$core_top - $depth_height}] $middle $core_bottom] \
                          [list [expr {$core_top - $depth_height}] $middle $core_bottom] \
                          [list [expr {$core_top - $depth_height}] $core_bottom]]
    set depth_slots {}
    foreach rows $column_rows column {0 1 2} {
      foreach y $rows {
        lappend depth_slots [list [expr {$core_left + 21.6 + $column * (33.25 + 16.2)}] $y]
      }
    }
    set slice_left {}
    foreach slice $slices {
      dict set slice_left [lindex [split [$slice getName] _] end] [um [[$slice getBBox] xMin]]
    }
    set off_plan {}
    set checked 0
    foreach ram $rams {
      set name [string map {\\ ""} [$ram getName]]
      set x [um [[$ram getBBox] xMin]]
      set y [um [[$ram getBBox] yMin]]
      if {[regexp {u_depth\.g_view\[(\d)\]\.g_bank\[(\d)\]} $name -> view bank]} {
        lassign [lindex $depth_slots [expr {4 * $view + $bank}]] want_x want_y
        set want_orient R0
      } elseif {[regexp {g_queue\[(\d)\]\.u_(left|right)\.u_sram\.u_macro_(low|high)} $name -> index view half]} {
        set position [expr {($view eq "right" ? 2 : 0) + ($half eq "high" ? 1 : 0)}]
        set want_x [expr {[dict get $slice_left $index] + 4.32 + $position * (16.72 + 4.32)}]
        set want_y [expr {$index < 4 ? $core_top - 42.0 : $core_bottom}]
        set want_orient [expr {$index < 4 ? "R0" : "MX"}]
      } else {
        lappend off_plan "$name (no place in the plan)"
        continue
      }
      incr checked
      # the macro placer moves a macro by up to one M4 pitch to put its pins on the tracks (the mirrored south
      # macros stand 0.024 um off the core edge, as release 1.2's do)
      if {abs($x - $want_x) > 0.048 || abs($y - $want_y) > 0.048 || [$ram getOrient] ne $want_orient} {
        lappend off_plan [format "%s at %.3f %.3f %s, planned %.3f %.3f %s" $name $x $y [$ram getOrient] $want_x $want_y $want_orient]
      }
    }
    verdict [expr {$checked == 40 && [llength $off_plan] == 0}] "$checked macros where the derivative's plan puts them[expr {[llength $off_plan] ? ", not: [lrange $off_plan 0 2]" : ""}]"
  }

  # keep-outs
  set halos 0
  foreach inst [concat $slices $rams] {
    if {[$inst getHalo] ne "NULL"} { incr halos }
  }
  set blockages [llength [$block getBlockages]]
  verdict [expr {$blockages > 0 || $halos > 0}] "$blockages placement blockages and $halos macro halos"

  # pin sides
  # the chains of slices 2, 3, 6 and 7 leave at the east end of the slice row channel
  set east_ports {}
  set east_patterns {}
  foreach slice {2 3 6 7} {
    for {set chain [expr {4 * $slice}]} {$chain < 4 * $slice + 4} {incr chain} {
      foreach port {scan_in scan_out} {
        lappend east_ports "$port\[$chain\]"
        lappend east_patterns "$port\\\[$chain\\\]"
      }
    }
  }
  check_sides {prim_* depth_* ahb_* clk hclk rst_n hresetn scan_*} west $east_ports
  check_sides $east_patterns east
  check_sides {cov0_* cov1_* cov2_* cov3_*} north
  check_sides {cov4_* cov5_* cov6_* cov7_*} south
}

# spare cells: complete groups, fixed, inputs on their group's tie cell, outputs open,
# outside the macros' halos and the clock trunk's corridor, and near every logic cell
set group_mix {}
foreach {name count} [config_value SPARE_GROUP] {
  dict incr group_mix $name $count
}
set tie [config_value SPARE_TIE]
dict incr group_mix $tie
set groups [dict create]
set logic_area 0.0
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    dict lappend groups $index $inst
  } elseif {[$master getType] eq "CORE"} {
    set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lappend logic_cells $inst
  }
}
# spares that a metal-only change put to use, from its connection list (instance pin net-before net-after)
set in_use [dict create]
if {[info exists ::env(SPARES_IN_USE)] && $::env(SPARES_IN_USE) ne ""} {
  set source [open $::env(SPARES_IN_USE)]
  while {[gets $source line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 4} {
      error "cannot read '$line' in $::env(SPARES_IN_USE)"
    }
    lassign $line name pin before after
    if {[string match spare_* $name]} {
      dict set in_use $name $pin $after
    }
  }
  close $source
  if {![dict size $in_use]} {
    error "$::env(SPARES_IN_USE) puts no spare cell to use"
  }
}
set miswired {}

set spare_area 0.0
set incomplete {}
set loose {}
set wired {}
set centres {}
foreach index [dict keys $groups] {
  set mix [dict create]
  set x_sum 0.0
  set y_sum 0.0
  foreach inst [dict get $groups $index] {
    set master [$inst getMaster]
    dict incr mix [$master getName]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    if {![$inst isFixed]} {
      lappend loose [$inst getName]
    }
    if {[dict exists $in_use [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        set expected [expr {[dict exists $in_use [$inst getName] $pin] ? [dict get $in_use [$inst getName] $pin] : "-"}]
        if {$net_name ne $expected || ($net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
          lappend miswired "[$inst getName]/$pin"
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && [$master getName] ne $tie} {
        if {$net ne "NULL"} {
          lappend wired [$inst getName]
        }
      } elseif {[$iterm isInputSignal]} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie
            || ![string match spare_${index}_* [[$driver getInst] getName]]} {
          lappend wired [$inst getName]
        }
      }
    }
  }
  set count [llength [dict get $groups $index]]
  if {[lsort -stride 2 $mix] ne [lsort -stride 2 $group_mix]} {
    lappend incomplete $index
  }
  lappend centres [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}
set group_count [dict size $groups]
set share [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0}]
verdict [expr {$group_count > 0 && [llength $incomplete] == 0}] "$group_count spare groups of [llength [dict values $group_mix]] cell kinds, [expr {[llength $incomplete] ? "incomplete: [lrange $incomplete 0 4]" : "each complete"}]"
verdict [expr {$share >= 0.8 && $share <= 1.5}] [format "spare cells %.1f um2, %.2f%% of %.1f um2 of other standard cells (0.8 to 1.5%%)" $spare_area $share $logic_area]
verdict [expr {$group_count > 0 && [llength $loose] == 0}] "spare cells fixed[expr {[llength $loose] ? ", not: [lrange $loose 0 4]" : ""}]"
verdict [expr {$group_count > 0 && [llength $wired] == 0}] "spare inputs on their group's tie cell, outputs open[expr {[dict size $in_use] ? " ([dict size $in_use] in use left out)" : ""}][expr {[llength $wired] ? ", not: [lrange [lsort -unique $wired] 0 4]" : ""}]"
if {[dict size $in_use]} {
  set found [lmap name [dict keys $in_use] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
  verdict [expr {[llength $miswired] == 0 && [llength $found] == 0}] "spares in use on the nets that the change lists: [lsort [dict keys $in_use]][expr {[llength $miswired] ? ", not: [lrange $miswired 0 4]" : ""}][expr {[llength $found] ? ", missing: $found" : ""}]"
  foreach index [lsort -integer [dict keys $groups]] {
    set used [llength [lmap inst [dict get $groups $index] {expr {[dict exists $in_use [$inst getName]] ? 1 : [continue]}}]]
    if {$used} {
      puts "note group spare_$index: $used cells in use, [expr {[llength [dict get $groups $index]] - $used - 1}] unused and its tie cell"
    }
  }
}

# keep-outs: the halo that the rows leave around each macro, and soft blockages without a density cap
set halo [expr {round([expr {[catch {config_value MACRO_ROWS_HALO_X} value] ? 0 : $value}] * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set corridor_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend corridor_boxes [$blockage getBBox]
  }
}
set inside {}
foreach index [dict keys $groups] {
  foreach inst [dict get $groups $index] {
    set a [$inst getBBox]
    foreach b $macro_boxes {
      if {[$a xMin] < [$b xMax] + $halo && [$b xMin] - $halo < [$a xMax]
          && [$a yMin] < [$b yMax] + $halo && [$b yMin] - $halo < [$a yMax]} {
        lappend inside [$inst getName]
      }
    }
    foreach b $corridor_boxes {
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend inside [$inst getName]
      }
    }
  }
}
set macros [llength $macro_boxes]
set corridors [llength $corridor_boxes]
verdict [expr {$group_count > 0 && [llength $inside] == 0}] [format "spare cells outside the %d macros' %.2f um halos and %d corridors%s" $macros [um $halo] $corridors [expr {[llength $inside] ? ", not: [lrange [lsort -unique $inside] 0 4]" : ""}]]

# spread: the flow puts a group at the middle of every grid cell, whose diagonal is at most twice
# SPARE_DISTANCE, and the group stands within its own length of that point
set group_length 0.0
dict for {name count} $group_mix {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is in no library read"
  }
  set group_length [expr {$group_length + $count * [um [$master getWidth]]}]
}
set reach [expr {[config_value SPARE_DISTANCE] + $group_length}]
# The corridor takes no spare cells, so its own cells, the trunk and the drivers of the slices' inner
# pins, are reported apart.
set farthest 0.0
set farthest_cell ""
set corridor_farthest 0.0
set corridor_cells 0
foreach inst $logic_cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e12
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  set in_corridor 0
  foreach b $corridor_boxes {
    if {$x >= [$b xMin] && $x <= [$b xMax] && $y >= [$b yMin] && $y <= [$b yMax]} {
      set in_corridor 1
    }
  }
  if {$in_corridor} {
    incr corridor_cells
    set corridor_farthest [expr {max($corridor_farthest, $nearest)}]
  } elseif {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
verdict [expr {$group_count > 0 && [um $farthest] <= $reach}] [format "farthest standard cell outside the corridor %.1f um from a spare group (%s), at most %.1f um (%s um and a group's length)" [um $farthest] $farthest_cell $reach [config_value SPARE_DISTANCE]]
if {$corridor_cells} {
  puts [format "note %d standard cells in the corridor, the farthest %.1f um from a spare group" $corridor_cells [um $corridor_farthest]]
}
puts "floorplan check of $level: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
