# reset port buffers
# Sign-off wants a buffer between every port and the logic. The repair at the clock tree took out the
# buffer between rst_n and its synchroniser in run 025, and in a first start of run 027 the timing-driven
# placement put an inverter pair there before any hook could keep it. So each reset input gets its buffer
# here, before placement, and the buffer and the port's net are kept from every repair. The port buffering
# of the placement leaves a port alone whose net is kept.
set block [ord::get_db_block]
foreach port $::env(KEEP_PORT_BUFFERS) {
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins $loads -buffer_name ${port}_buffer \
    -net_name ${port}_buffered]
  set_dont_touch $buffer
  set_dont_touch [get_nets [$net getName]]
  puts "reset port buffer [get_full_name $buffer] on $port"
}
