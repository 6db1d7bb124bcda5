# times in ps, loads in fF

# test clock
# one tester clock drives clk and pclk in phase while the chains shift; a clock on each port lets each
# domain's ports count from the mean arrival of their own tree
create_clock -name scan_clk -period 10000 [get_ports clk]
create_clock -name scan_pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {scan_clk scan_pclk}]
set_clock_uncertainty -hold 10 [get_clocks {scan_clk scan_pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en selects the scan input of every flop and opens every clock gate while the chains shift
set_case_analysis 1 [get_ports scan_en]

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
set outside [at_mean_arrival scan_clk]
set apb_outside [at_mean_arrival scan_pclk]

# scan ports, a fifth of the test period each way; chain 0 opens in the apb domain
set core_scan_inputs [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] scan_en}]
set_input_delay {*}$apb_outside -max 2000 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -max 2000 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 2000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# fabric port
set fabric_inputs [get_ports {fab_rd_req_ready fab_rd_rsp_valid fab_rd_rsp_data[*] fab_wr_ready}]
set fabric_outputs [get_ports {fab_rd_req_valid fab_rd_req_addr[*] fab_rd_rsp_ready fab_wr_valid fab_wr_addr[*] fab_wr_data[*] fab_wr_strb[*]}]
set_input_delay {*}$outside -max 470 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 530 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# descriptor and completion links
set link_inputs [get_ports {desc_valid desc_data[*] cmpl_credit}]
set link_outputs [get_ports {desc_credit cmpl_valid cmpl_data[*]}]
set_input_delay {*}$outside -max 590 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 590 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# functional data
# scan_en holds every scan flop on its scan input while the chains shift, so nothing reaches a D pin's state;
# the apb tree is early against the core tree here, and its functional paths would show hold misses that cannot occur.
# The scan shift simulation (make scan-check) shifts a pattern through every chain of the placed netlist with
# scan_en at 1 and checks every bit at scan_out, so a flop that took its D pin would fail it.
set scan_data_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend scan_data_pins $pin
    }
  }
}
set_false_path -hold -from [all_registers -clock scan_pclk] -to $scan_data_pins

# resets
# rst_n and presetn are asynchronous and reach only the reset synchronizers,
# so one test period bounds their assertion
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# an asynchronous reset has no hold relation to the test clock
set_false_path -hold -from [get_ports {rst_n presetn}]
