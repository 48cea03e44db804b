# strip density caps off before legalisation
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# reset port buffers kept
# The repair at the clock tree removed the buffer between rst_n and its synchroniser in run 025, and
# sign-off wants a buffer between every port and the logic. The buffers that the placement put on the
# reset inputs are kept from repairs, with their port nets.
foreach port $::env(KEEP_PORT_BUFFERS) {
  set net [[$block findBTerm $port] getNet]
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [[$iterm getInst] getName]
    }
  }
  if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} {
    error "$port drives [llength [$net getITerms]] pins, not one port buffer"
  }
  set_dont_touch [get_cells $buffers]
  set_dont_touch [get_nets [$net getName]]
  puts "port buffer of $port kept: $buffers"
}
