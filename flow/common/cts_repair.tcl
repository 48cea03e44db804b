# scan chains follow the leaves of the built tree
source $::env(FLOW_DIR)/common/scan_reorder.tcl

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC_FILE)
estimate_parasitics -placement

source_env_var_if_exists LAYOUT_SETTINGS_TCL
repair_timing_helper
detailed_placement
estimate_parasitics -placement
