source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 666.667 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is held low at sign-off only. The layout flow leaves it free so that the shift paths also get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# port drive and load
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# queue entries
# the grade's budgets take the period's cut on the side of each boundary path that had the slack at 1.45 GHz
set_input_delay {*}$outside -max 430 [get_ports {tile_left_* tile_right_*}]
set_input_delay {*}$outside -min 0 [get_ports {tile_left_* tile_right_*}]

# register file write
set_input_delay {*}$outside -max 400 [get_ports prf_*]
set_input_delay {*}$outside -min 0 [get_ports prf_*]

# reset
set_input_delay {*}$outside -max 399 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains at the functional budgets
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 442 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# coverage
set_output_delay {*}$outside -max 444 [get_ports {cov_left_* cov_right_*}]
set_output_delay {*}$outside -min 0 [get_ports {cov_left_* cov_right_*}]
