# repair settings of the top, sourced before every stage that repairs

# no crosstalk cures on nets into and over the slices, resets and block inputs, since no limit asks for them
set_signoff_parts -noise_cures 0

# the top has five times its cell area free, so repair may spend area on the period and closes the ends in reach
set_opt_config -area_per_period 20 -close_reachable 1

# Repair only sizes and buffers. With pin swaps and rebuilt cones, 31 registers of the routed top of run 013
# had next states unlike the synthesized netlist's at sign-off's equivalence check.
set_opt_config -keep_logic 1

# Hold repair pads the ends that miss HOLD_SLACK_MARGIN up to that margin, and no further. By default the router's
# hold repair also pads ends that already meet it and aims past the margin, to keep slack in hand: in release 1.0
# the worst hold path through each of the top's 16,682 hold cells kept 20 to 50 ps of slack at FF, and the paths
# between registers of one clock group would have met hold with no hold cell at all (the hold record of run 036).
set ::hold_repair_args {-hold_missed_only -hold_beyond 0}

# Hold repair may also use the kit's delay cells HB1xp67 to HB4xp67 in LVT: the SRAM inputs need 20 to 30 ps of
# padding at FF, which one delay cell gives where two or three BUFx2 did. They stay barred (DONT_USE_CELLS bars every
# xp cell) in every other repair: freed for the whole flow, repair_design and setup repair took HB1xp67 and HB2xp67
# as small buffers on 1,200 nets, and setup at global route fell from +4.2 to -27.1 ps (run 037a). The other xp cells,
# the kit's weakest drive of each logic function, stay out as in synthesis: sizing would reach for them to save area
# and slow the paths that setup repair has to mend, and hold repair needs delay, which the delay cells give per area
# best. So setup is repaired first, and hold with the delay cells freed.
set ::hold_delay_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}
proc hold_delay_cells {} {
  set cells {}
  foreach pattern $::hold_delay_cells {
    set found [get_lib_cells -quiet $pattern]
    if {![llength $found]} {
      error "the delay cell $pattern is not in the libraries"
    }
    lappend cells {*}$found
  }
  return $cells
}
proc repair_setup_then_hold {args} {
  repair_timing -setup {*}$args
  set cells [hold_delay_cells]
  unset_dont_use $cells
  repair_timing -hold {*}$args {*}$::hold_repair_args
  set_dont_use $cells
}

# the flow's own repair calls (after the clock tree and at global route) go the same way
if {[info commands repair_timing_helper] ne "" && [info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    if {"-setup" in $args} {
      flow_repair_timing_helper {*}$args
      return
    }
    flow_repair_timing_helper -setup {*}$args
    set cells [hold_delay_cells]
    unset_dont_use $cells
    flow_repair_timing_helper -hold {*}$args {*}$::hold_repair_args
    set_dont_use $cells
  }
}
