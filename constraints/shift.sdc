# Scan shift mode constraints

# Times are in ps and loads in fF, as in the ASAP7 libraries.

# Clocks, all three at the shift rate through their own roots
create_clock -name clk_samp -period 10000 [get_ports clk_samp]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
create_clock -name clk_tune -period 10000 [get_ports clk_tune]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Limit the transition on every clock path to 10% of the clk_samp period
set_max_transition -clock_path 100 [all_clocks]

# Hold the scan enable and the test mode on, so every flop shifts and the root gates stay open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs further, because they have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# Scan chains, 16 on clk_samp and one each on clk_reg and clk_tune
set samp_arrival [at_mean_arrival clk_samp]
set reg_arrival [at_mean_arrival clk_reg]
set tune_arrival [at_mean_arrival clk_tune]
set samp_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set samp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$samp_arrival -max 4000 $samp_scan_in
set_input_delay {*}$samp_arrival -min 0 $samp_scan_in
set_output_delay {*}$samp_arrival -max 4000 $samp_scan_out
set_output_delay {*}$samp_arrival -min 0 $samp_scan_out
set_input_delay {*}$reg_arrival -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$reg_arrival -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$reg_arrival -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$reg_arrival -min 0 [get_ports {scan_out[16]}]
set_input_delay {*}$tune_arrival -max 4000 [get_ports {scan_in[17]}]
set_input_delay {*}$tune_arrival -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$tune_arrival -max 4000 [get_ports {scan_out[17]}]
set_output_delay {*}$tune_arrival -min 0 [get_ports {scan_out[17]}]

# Functional ports, timed at the shift rate
set_input_delay {*}$samp_arrival -max 4000 [get_ports {in_data[*] in_valid}]
set_input_delay {*}$samp_arrival -min 0 [get_ports {in_data[*] in_valid}]
set_output_delay {*}$samp_arrival -max 4000 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$samp_arrival -min 0 [get_ports {out_data[*] out_valid}]
set_input_delay {*}$reg_arrival -max 4000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_arrival -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_arrival -max 4000 [get_ports {reg_rdata[*] reg_ack}]
set_output_delay {*}$reg_arrival -min 0 [get_ports {reg_rdata[*] reg_ack}]
set_output_delay {*}$tune_arrival -max 4000 [get_ports {laser_offset[*] laser_strobe}]
set_output_delay {*}$tune_arrival -min 0 [get_ports {laser_offset[*] laser_strobe}]

# Resets
set_input_delay {*}$samp_arrival 0 [get_ports rst_samp_n]
set_input_delay {*}$reg_arrival 0 [get_ports rst_reg_n]
set_input_delay {*}$tune_arrival 0 [get_ports rst_tune_n]
# Bound each reset input to its own synchronizer within one shift period and drop the hold check, because the pin is asynchronous.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_samp_n rst_reg_n rst_tune_n}]
set_false_path -hold -from [get_ports {rst_samp_n rst_reg_n rst_tune_n}]

# Crossings
# Bound every path between two of the clocks to one shift period and drop the hold check, because the roots stay asynchronous in shift and no chain crosses between them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_samp] -to [get_clocks {clk_reg clk_tune}]
set_false_path -hold -from [get_clocks clk_samp] -to [get_clocks {clk_reg clk_tune}]
# Bound the paths into clk_samp the same way, for the same reason.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk_reg clk_tune}] -to [get_clocks clk_samp]
set_false_path -hold -from [get_clocks {clk_reg clk_tune}] -to [get_clocks clk_samp]
# Bound the paths between clk_reg and clk_tune the same way, for the same reason.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_tune]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_tune]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_tune] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_tune] -to [get_clocks clk_reg]
