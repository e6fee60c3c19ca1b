# oce, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Scan shift and test mode are held off in functional use.
set_case_analysis 0 [get_ports scan_en]
# The clock gates stay under their enables and the resets come from the synchronizers.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram_256x64 fakeram7_256x256 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Query, insert and result streams
set stream_inputs [get_ports {query_valid query_data[*] insert_valid insert_data[*] result_ready}]
set stream_outputs [get_ports {query_ready insert_ready result_valid result_data[*]}]
set_input_delay {*}$core -max 560 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 625 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan chain ends
set_input_delay {*}$core -max 560 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
# Chain 7 ends on fabric flops behind its lockup latch, so fabric_clk launches scan_out[7].
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 625 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$fabric -max 625 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# Resets
# Both reset pins are asynchronous and reach only two-flop synchronizers, so they are bounded to one
# core_clk period and need no hold check. The zero input delay only gives the bound a start.
# core_rst_n reaches the core's synchronizer and one in the AHB-Lite slave, in the fabric domain.
set_input_delay 0 {*}$core [get_ports core_rst_n]
set_input_delay 0 {*}$fabric [get_ports fabric_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# The fabric reset reaches only the fabric-side synchronizer.
set_max_delay 2500 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# Register crossing between the clocks
# Each side holds its data steady while its request or acknowledge level is high, and the other side
# reads it only two synchronizer flops later, so one core period bounds every crossing path.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The same bound applies from the fabric side, whose address and write data wait for the request.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Likewise from the fabric side.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
