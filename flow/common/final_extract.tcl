foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# cut resistances in ohm, the kit's values, which the technology LEF does not carry
set tech [ord::get_db_tech]
foreach {name ohms} $::env(EXTRACT_CUT_RESISTANCE) {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
    error "final extraction: $name is no cut layer"
  }
  $layer setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
