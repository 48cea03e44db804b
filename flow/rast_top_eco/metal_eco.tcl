source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# connections, every one checked against the start database before any is made
set changes {}
set source [open $::env(ECO_CONNECTIONS)]
while {[gets $source line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 4} {
    error "metal eco: cannot read '$line'"
  }
  lassign $line inst_name pin_name now after
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal eco: $inst_name has no pin $pin_name"
  }
  set net [$iterm getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$net_name ne $now} {
    error "metal eco: $inst_name/$pin_name is on $net_name, not $now"
  }
  lappend changes [list $inst $iterm $net $after]
}
close $source
if {![llength $changes]} {
  error "metal eco: no connection in $::env(ECO_CONNECTIONS)"
}

# The spares and their tie nets are dont_touch, so that no repair uses them; that is lifted for the edit alone.
set touched {}
foreach change $changes {
  lassign $change inst iterm net after
  set target [$block findNet $after]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $after]
    puts "metal eco: net $after made"
  }
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach held_net [list $net $target] {
    if {$held_net ne "NULL"} {
      set held($held_net) [$held_net isDoNotTouch]
      $held_net setDoNotTouch 0
    }
  }
  if {$net ne "NULL"} {
    $iterm disconnect
    lappend touched $net
  }
  $iterm connect $target
  $inst setDoNotTouch $held_inst
  lappend touched $target
}
foreach net [array names held] {
  $net setDoNotTouch $held($net)
}
set touched [lsort -unique $touched]
puts "metal eco: [llength $changes] connections on [llength $touched] nets"

# only the touched nets lose their wires and are routed again, on the layers that ECO_SIGNAL_LAYERS allows
# A start that an earlier metal change wrote keeps that change's signal layers, under which the slices' pins
# cannot be reached, so the flow's layers are set again for the full pass.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route

# A long net that gains a pin (ECO_WIDE_NETS) is routed in a pass of its own on the layers that it used before
# (ECO_WIDE_LAYERS), since on M2 and M3 alone it would run slower and its old upper wires would have to go anyway.
set wide_nets [expr {[info exists ::env(ECO_WIDE_NETS)] ? $::env(ECO_WIDE_NETS) : ""}]
proc reroute {nets layers} {
  global_route -start_incremental
  set_routing_layers -signal $layers
  foreach net $nets {
    puts "metal eco: rerouting [$net getName] on $layers, [llength [$net getITerms]] pins"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
set narrow {}
set wide {}
foreach net $touched {
  if {[lsearch -exact $wide_nets [$net getName]] >= 0} {
    lappend wide $net
  } else {
    lappend narrow $net
  }
}
if {[llength $wide] != [llength $wide_nets]} {
  error "metal eco: ECO_WIDE_NETS names nets that the connections do not touch: $wide_nets"
}
reroute $narrow $::env(ECO_SIGNAL_LAYERS)
if {[llength $wide]} {
  reroute $wide $::env(ECO_WIDE_LAYERS)
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
