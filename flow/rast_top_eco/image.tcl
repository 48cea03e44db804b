foreach lef $::env(LAYOUT_LEF) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# the west edge around the slave and group spare_1 with the wires of the nets that the change routed again alone;
# the other wires are dropped from this session's copy of the design, which is not written back
set shown $::env(IMAGE_NETS)
foreach net [[ord::get_db_block] getNets] {
  if {[lsearch -exact $shown [$net getName]] < 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set hidden {}
foreach layer {M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) {*}$hidden \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
