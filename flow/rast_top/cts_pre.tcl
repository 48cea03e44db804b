proc add_clock_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master $name]
  set dbu_x [ord::microns_to_dbu $x]
  set dbu_y [ord::microns_to_dbu $y]
  set nearest {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$dbu_y >= [$box yMin] && $dbu_y < [$box yMax] && $dbu_x >= [$box xMin] && $dbu_x < [$box xMax]} {
      set site [$row getSpacing]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[$box xMin] + ($dbu_x - [$box xMin]) / $site * $site}] [$box yMin]
      set nearest {}
      break
    }
    # a point over a macro takes the nearest end of a row at its height
    if {$dbu_y >= [$box yMin] && $dbu_y < [$box yMax]} {
      set end [expr {$dbu_x < [$box xMin] ? [$box xMin] : [$box xMax] - [$master getWidth]}]
      if {![llength $nearest] || abs($end - $dbu_x) < [lindex $nearest 0]} {
        set nearest [list [expr {abs($end - $dbu_x)}] $row $end]
      }
    }
  }
  if {[llength $nearest]} {
    lassign $nearest distance row end
    set box [$row getBBox]
    set site [$row getSpacing]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + ($end - [$box xMin]) / $site * $site}] [$box yMin]
  }
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lappend ::clock_trunk_cells $inst
  return $net
}

proc center_of {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc region_of {x y array_left trunk_y column_x} {
  if {$x < $array_left} {
    return [expr {$y > $trunk_y ? "west_north" : "west_south"}]
  }
  set nearest 0
  foreach column {1 2 3} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $column
    }
  }
  return [expr {$y > $trunk_y ? "north_$nearest" : "south_$nearest"}]
}

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
while {[llength [$clock_net getITerms]] == 1} {
  set only [lindex [$clock_net getITerms] 0]
  if {![string match BUF* [[[$only getInst] getMaster] getName]]} {
    break
  }
  set clock_net [[[$only getInst] findITerm Y] getNet]
}
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set ::clock_trunk_cells {}

# slice columns
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rast_slice"} {
    dict set slices [lindex [split [$inst getName] _] end] $inst
  }
}
set channel_bottom [ord::dbu_to_microns [[[dict get $slices 4] getBBox] yMax]]
set channel_top [ord::dbu_to_microns [[[dict get $slices 0] getBBox] yMin]]
set trunk_y [expr {($channel_bottom + $channel_top) / 2}]
set array_left [ord::dbu_to_microns [[[dict get $slices 0] getBBox] xMin]]
set column_x {}
foreach column {0 1 2 3} {
  lappend column_x [lindex [center_of [[[dict get $slices $column] findITerm clk] getBBox]] 0]
}

# SRAM clocks
# The tree builder would put the SRAMs on the macro tree, well ahead of the flops that launch their
# inputs. They are taken off here and hung on a branch of their region's register tree once it is
# built, beside the registers' own root.
# Where a macro's clock comes through its own clock gate, the gate is taken off instead and its macros stay
# behind it, so the tree builder buffers the gate's output to them.
set ::sram_regions {}
set ::sram_sinks {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} {
      lassign [center_of [$pin getBBox]] x y
      set region [region_of $x $y $array_left $trunk_y $column_x]
      set driver [[$pin getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        dict set ::sram_regions "[$gate getName]/CLK" $region
        dict lappend ::sram_sinks "[$gate getName]/CLK" "[$inst getName]/clk"
        dict set sram_gates [$gate getName] $gate
      } else {
        dict set ::sram_regions "[$inst getName]/clk" $region
        $pin disconnect
      }
    }
  }
}
dict for {name gate} $sram_gates {
  [$gate findITerm CLK] disconnect
}

# clock gates split by region
# A gate whose registers lie in more than one region is copied once for each further region, on the same
# clock, enable and scan enable, and each copy takes that region's registers. A single gate spread over
# the west region and the strips put its registers 150 to 180 ps behind the target.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set by_region {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [center_of [[$load getInst] getBBox]] x y
      dict lappend by_region [region_of $x $y $array_left $trunk_y $column_x] $load
    }
  }
  if {[dict size $by_region] < 2} {
    continue
  }
  set largest [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $by_region] end-1]
  dict for {region loads} $by_region {
    if {$region eq $largest} {
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$region"]
    foreach term {CLK ENA SE} {
      [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
    }
    set gated [odb::dbNet_create $block "[$inst getName]_${region}_gclk"]
    $gated setSigType CLOCK
    [$copy findITerm GCLK] connect $gated
    foreach load $loads {
      $load disconnect
      $load connect $gated
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
  }
}

# clock gates beside their registers
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [center_of [[$load getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }
}

# sink groups
# Every sink of clk joins the group of its region (the north or south half of the west region, or the
# north or south strip of one slice column), and clock gates form a group of their own in each region. Each group is later
# balanced to the slices' flops on its registers, which for a gate are the registers behind it.
# The allocation loop, from each slice's free flag through the pop and the FIFO head to every ring's
# count, runs through the front end, and the placer spreads its registers from the west region into the
# strips and over both halves. Its registers (CLOCK_LOOP_SINKS) all join one west group, the one of the
# half that holds most of them, so that the tree branches between them only below that group's root. In
# run 022 a ring register on a strip group launched 100 ps after the capturing one on a west group, and
# in run 027 ring registers of the two west halves still read 40 ps of skew and variation.
proc loop_sink {name} {
  foreach pattern $::env(CLOCK_LOOP_SINKS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set loop_ys {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[loop_sink [$inst getName]]} {
    lappend loop_ys [lindex [center_of [$inst getBBox]] 1]
  }
}
if {![llength $loop_ys]} {
  error "no clock sink matches CLOCK_LOOP_SINKS"
}
set loop_group [expr {[tcl::mathop::+ {*}$loop_ys] / [llength $loop_ys] > $trunk_y ? "west_north" : "west_south"}]
puts "clock: [llength $loop_ys] allocation loop registers on $loop_group"

set sinks {}
set ::clock_groups {}
set ::clock_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "rast_slice"} {
    continue
  }
  lassign [center_of [$inst getBBox]] x y
  set group [region_of $x $y $array_left $trunk_y $column_x]
  if {[loop_sink [$inst getName]]} {
    set group $loop_group
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    append group _gated
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        dict lappend ::clock_groups $group $name
        dict lappend ::clock_gates [$inst getName] $name
      }
    }
  } else {
    dict lappend ::clock_groups $group "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  dict lappend sinks $group $iterm
}

# trunk along the slice row channel
set root_net [add_clock_buffer clk_root [expr {$core_left + 1.0}] $trunk_y $clock_net]
set center_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]
set repeaters [expr {int(ceil(($center_x - $core_left) / 100.0))}]
set trunk_net $root_net
for {set stage 1} {$stage < $repeaters} {incr stage} {
  set x [expr {$core_left + ($center_x - $core_left) * $stage / $repeaters}]
  set trunk_net [add_clock_buffer clk_trunk_$stage $x $trunk_y $trunk_net]
}
set center_net [add_clock_buffer clk_center $center_x $trunk_y $trunk_net]

# balanced branches to the four slice columns
set group_nets {}
set sram_nets {}
foreach half {0 1} {
  set quarter_x [expr {([lindex $column_x [expr {2 * $half}]] + [lindex $column_x [expr {2 * $half + 1}]]) / 2}]
  set quarter_net [add_clock_buffer clk_quarter_$half $quarter_x $trunk_y $center_net]
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set x [lindex $column_x $column]
    set tap_net [add_clock_buffer clk_column_$column $x $trunk_y $quarter_net]
    foreach slice [list [dict get $slices $column] [dict get $slices [expr {$column + 4}]]] {
      set pin [$slice findITerm clk]
      $pin disconnect
      $pin connect $tap_net
    }

    # strip roots beyond each slice's outer edge, reached over the slice on M7
    # A clock gate and the tree behind it take about one trunk stage more than a register leaf, so
    # gated groups branch one level up. Each gate is then padded to the target on its own once the
    # tree is built.
    set north_y [expr {[ord::dbu_to_microns [[[dict get $slices $column] getBBox] yMax]] + 3.0}]
    set south_y [expr {[ord::dbu_to_microns [[[dict get $slices [expr {$column + 4}]] getBBox] yMin]] - 3.0}]
    foreach group [list north_$column north_${column}_gated south_$column south_${column}_gated] {
      if {[dict exists $sinks $group]} {
        set y [expr {[string match north* $group] ? $north_y : $south_y}]
        set feed [expr {[string match *_gated $group] ? $quarter_net : $tap_net}]
        dict set group_nets $group [add_clock_buffer clk_$group $x $y $feed]
      }
    }
    # SRAM branches also branch one level up, since the SRAMs are clocked ahead of their registers
    foreach region [list north_$column south_$column] {
      if {$region in [dict values $::sram_regions]} {
        set y [expr {[string match north* $region] ? $north_y : $south_y}]
        dict set sram_nets $region [add_clock_buffer clk_${region}_sram $x $y $quarter_net]
      }
    }
  }
}

# west branch back from the last trunk stage
# As in the strips, the gated group and the SRAM branch leave one stage earlier than the register group.
# Most of the trunk is shared with the slices, so on-chip variation there does not count between
# the front end and the slices.
# The branch ends in the column of the west group roots, so that each of them hangs on a short vertical wire,
# and the register groups take one buffer more there. When the gated groups left the branch one stage
# earlier, 230 um east of their roots, their wires broke the slew limit of 320 ps.
set west_x [expr {$array_left - 30.0}]
set return_x [expr {$core_left + ($center_x - $core_left) * ($repeaters - 1) / $repeaters}]
# Its single loads allow repeaters 150 um apart, which keeps the stage count of the branch as it was.
set return_stages [expr {int(ceil(($return_x - $west_x) / 150.0))}]
set west_feed $trunk_net
for {set stage 1} {$stage <= $return_stages} {incr stage} {
  set x [expr {$return_x - ($return_x - $west_x) * $stage / $return_stages}]
  set west_feed [add_clock_buffer clk_return_$stage $x $trunk_y $west_feed]
}
set west_net [add_clock_buffer clk_return_registers $west_x $trunk_y $west_feed]

# The west region is split at the channel, each half with its group roots at its middle in the front end
# column, since gates over the whole height of the front end put up to 220 ps of tree behind them.
set half_x [expr {$array_left - 30.0}]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
foreach half {north south} {
  set y [expr {$half eq "north" ? ($trunk_y + $core_top) / 2 : ($core_bottom + $trunk_y) / 2}]
  foreach group [list west_$half west_${half}_gated] {
    if {[dict exists $sinks $group]} {
      set feed [expr {[string match *_gated $group] ? $west_feed : $west_net}]
      dict set group_nets $group [add_clock_buffer clk_$group $half_x $y $feed]
    }
  }
  if {"west_$half" in [dict values $::sram_regions]} {
    dict set sram_nets west_$half [add_clock_buffer clk_west_${half}_sram $half_x $y $west_feed]
  }
}

# move the sinks onto their group roots
dict for {group pins} $sinks {
  foreach pin $pins {
    $pin disconnect
    $pin connect [dict get $group_nets $group]
  }
}
set ::clock_group_nets {}
dict for {group net} $group_nets {
  dict set ::clock_group_nets $group [$net getName]
}
set ::clock_sram_nets {}
dict for {region net} $sram_nets {
  dict set ::clock_sram_nets $region [$net getName]
}

global_connect
detailed_placement
foreach inst $::clock_trunk_cells {
  $inst setPlacementStatus FIRM
  if {[$inst getName] ni [concat [dict values $::clock_group_nets] [dict values $::clock_sram_nets]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}

# tree below the group roots, the gated clocks and hclk
# The flow passes CTS_ARGS to the tree builder after this hook, so the nets built here are listed
# there: without the list the builder would buffer the trunk over again.
set tree_nets [dict values $::clock_group_nets]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
# The trees behind the front end's gates took about 190 ps in LVT buffers, and reached 660 ps of insertion.
# SLVT buffers, as in the slice's tree, shorten them.
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL]
