source /opt/signoff/sdc.tcl

# clocks
# Scan shift runs both clock pins at 10 ns.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mem_clk -period 10000 [get_ports mem_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# core_clk to mem_clk crossing
# The two clock pins may arrive up to 25 ps apart at the block, so paths between the clocks carry that on top of
# each clock's own uncertainty.
set_clock_uncertainty -setup 55 -from [get_clocks core_clk] -to [get_clocks mem_clk]
set_clock_uncertainty -setup 55 -from [get_clocks mem_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 33 -from [get_clocks core_clk] -to [get_clocks mem_clk]
set_clock_uncertainty -hold 33 -from [get_clocks mem_clk] -to [get_clocks core_clk]

# scan enable
# Shift holds scan_en high, which selects SI at every scan flop and opens every clock gate. The port has no case
# analysis here: its paths to every SE pin and clock-gate test enable are timed against its input budget below, and
# the functional paths that it selects are timed besides, at 10 ns.

# drivers and loads
set clock_ports [get_ports {core_clk mem_clk}]
set request_inputs [get_ports {req_valid req_cfg req_id[*] req_handle[*] req_mask[*] req_offset[*]}]
set response_outputs [get_ports {rsp_valid rsp_cfg rsp_err rsp_id[*] rsp_data[*]}]
set memory_inputs [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data[*]}]
set memory_outputs [get_ports {mem_req_valid mem_req_addr[*] mem_rsp_ready}]
set reset_ports [get_ports {core_rst_n mem_rst_n}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set mem_scan_in [get_ports {scan_in[14] scan_in[15]}]
set mem_scan_out [get_ports {scan_out[14] scan_out[15]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $request_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $memory_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in[*]}]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays and checks take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# core_clk ports
# The functional ports keep their functional budgets, which bind nothing at 10 ns.
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max 410 $request_inputs
set_input_delay {*}$core_arrival -min 0 $request_inputs
set_output_delay {*}$core_arrival -max 500 [get_ports req_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports req_ready]
set_output_delay {*}$core_arrival -max 500 $response_outputs
set_output_delay {*}$core_arrival -min 0 $response_outputs

# mem_clk ports
set mem_arrival [at_mean_arrival mem_clk]
set_input_delay {*}$mem_arrival -max 730 $memory_inputs
set_input_delay {*}$mem_arrival -min 0 $memory_inputs
set_output_delay {*}$mem_arrival -max 730 $memory_outputs
set_output_delay {*}$mem_arrival -min 0 $memory_outputs

# scan ports
set_input_delay {*}$core_arrival -max 4000 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
set_input_delay {*}$core_arrival -max 4000 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 4000 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$mem_arrival -max 4000 $mem_scan_in
set_input_delay {*}$mem_arrival -min 0 $mem_scan_in
set_output_delay {*}$mem_arrival -max 4000 $mem_scan_out
set_output_delay {*}$mem_arrival -min 0 $mem_scan_out

# asynchronous resets
# core_rst_n only clears the core synchronizer, which takes it at once, so the path keeps its functional bound.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer retimes the release of core_rst_n, so the pin has no hold check.
set_false_path -hold -from [get_ports core_rst_n]
# mem_rst_n only clears the memory synchronizer, which takes it at once, so the path keeps its functional bound.
set_max_delay 909 -ignore_clock_latency -from [get_ports mem_rst_n]
# The synchronizer retimes the release of mem_rst_n, so the pin has no hold check.
set_false_path -hold -from [get_ports mem_rst_n]
