source /opt/signoff/sdc.tcl

# core clock at the shift rate
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB clock at the shift rate
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# clock crossings
# clk and hclk are asynchronous. Every crossing enters a rast_sync or is data held behind a synchronised handshake, so it is bounded to one shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# the same bound from hclk to clk
set_max_delay 5000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# an asynchronous crossing has no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# the same from hclk to clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# scan_en is held high through the whole shift
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# primitives
set primitive_inputs [get_ports {prim_valid prim_id* prim_depth* prim_left_x* prim_right_x* prim_y*}]
set_input_delay {*}$core -max 275 $primitive_inputs
set_input_delay {*}$core -min 0 $primitive_inputs
set_output_delay {*}$core -max 275 [get_ports prim_ready]
set_output_delay {*}$core -min 0 [get_ports prim_ready]

# depth updates
set depth_inputs [get_ports {depth_valid depth_view depth_tile_x* depth_tile_y* depth_max*}]
set_input_delay {*}$core -max 345 $depth_inputs
set_input_delay {*}$core -min 0 $depth_inputs
set_output_delay {*}$core -max 345 [get_ports depth_ready]
set_output_delay {*}$core -min 0 [get_ports depth_ready]

# coverage
set_output_delay {*}$core -max 345 [get_ports cov*]
set_output_delay {*}$core -min 0 [get_ports cov*]

# core reset
set_input_delay {*}$core -max 0 [get_ports rst_n]
# rst_n is asynchronous and enters only rast_reset_sync, so it is bounded to one shift period like a crossing.
set_max_delay 5000 -from [get_ports rst_n]
# an asynchronous reset has no hold relation
set_false_path -hold -from [get_ports rst_n]

# AHB-Lite and its reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 560 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 560 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chains: 0 to 43 on clk, 44 on hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 44} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 1000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 1000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[44]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[44]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[44]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[44]}]
