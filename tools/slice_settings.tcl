# repair settings of the slice, sourced before every stage that repairs

# Repair only sizes and buffers. With pin swaps and rebuilt cones, 18 registers of the routed slice of
# run 026 had next states unlike the synthesized netlist's at sign-off's equivalence check.
set_opt_config -keep_logic 1
