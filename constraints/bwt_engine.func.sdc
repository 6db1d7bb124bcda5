# times in ps, loads in fF

# core clock
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# apb clock
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is the test enable of the scan flops and clock gates, and is low in functional operation
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports fab_* -filter "direction == output"]
set_load 8 [get_ports {desc_credit cmpl_valid cmpl_data[*] apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views exist at the typical corner only, so they take a wider derate
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# fabric port
set fabric_inputs [get_ports {fab_rd_req_ready fab_rd_rsp_valid fab_rd_rsp_data[*] fab_wr_ready}]
set fabric_outputs [get_ports {fab_rd_req_valid fab_rd_req_addr[*] fab_rd_rsp_ready fab_wr_valid fab_wr_addr[*] fab_wr_data[*] fab_wr_strb[*]}]
set_input_delay {*}$core_outside -max 470 $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_output_delay {*}$core_outside -max 530 $fabric_outputs
set_output_delay {*}$core_outside -min 0 $fabric_outputs

# descriptor and completion links
set link_inputs [get_ports {desc_valid desc_data[*] cmpl_credit}]
set link_outputs [get_ports {desc_credit cmpl_valid cmpl_data[*]}]
set_input_delay {*}$core_outside -max 590 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 590 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan ports, idle in functional operation
# chain 0 opens with the apb segment, so its input is timed on the apb clock; every chain ends in the core domain
set_input_delay {*}$apb_outside -max 2000 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -max 235 [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_output_delay {*}$core_outside -max 235 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]

# apb and core crossing
# the clocks are asynchronous; every bit between them passes a two-flop synchronizer or is held until a
# synchronized handshake reads it, so one core period bounds the held words against their handshake
set_max_delay 1176 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# the same bound for the answer and the core reset state carried back to the apb side
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# resets
# rst_n and presetn are asynchronous and reach only the reset synchronizers, which assert at once;
# one core period bounds the assertion
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# an asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]
