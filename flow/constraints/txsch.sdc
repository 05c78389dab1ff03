# Times in ps, loads in fF. scan_en is left free here, so that the flow also
# repairs the shift paths. func.sdc and shift.sdc hold it for sign-off.

source /opt/signoff/sdc.tcl

# CLOCKS

create_clock -name clk -period 1164 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# FETCH INTERFACE, NORTH

set scheduler_side [at_mean_arrival clk]
set north_inputs [get_ports {fetch_req_ready fetch_cpl_valid fetch_cpl_data[*]}]
set north_outputs [get_ports {fetch_req_valid fetch_req_data[*]}]
set_input_delay {*}$scheduler_side -max 524 $north_inputs
set_input_delay {*}$scheduler_side -min 0 $north_inputs
set_output_delay {*}$scheduler_side -max 524 $north_outputs
set_output_delay {*}$scheduler_side -min 0 $north_outputs

# GRANT INTERFACE, SOUTH

set south_inputs [get_ports grant_ready]
set south_outputs [get_ports {grant_valid grant_data[*]}]
set_input_delay {*}$scheduler_side -max 465 $south_inputs
set_input_delay {*}$scheduler_side -min 0 $south_inputs
set_output_delay {*}$scheduler_side -max 465 $south_outputs
set_output_delay {*}$scheduler_side -min 0 $south_outputs

# DOORBELL, RESET AND SCAN, WEST

set west_inputs [get_ports {db_valid db_qid[*] db_pidx[*] rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set west_outputs [get_ports {db_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$scheduler_side -max 640 $west_inputs
set_input_delay {*}$scheduler_side -min 0 $west_inputs
set_output_delay {*}$scheduler_side -max 640 $west_outputs
set_output_delay {*}$scheduler_side -min 0 $west_outputs

# REGISTER PORT, WEST, ON reg_clk

set register_side [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_side -max 5000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 5000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# Scan chain 15 holds the reg_clk flops, so its ends are timed on reg_clk.
set_input_delay {*}$register_side -max 640 [get_ports {scan_in[15]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_side -max 640 [get_ports {scan_out[15]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[15]}]

# CLOCK CROSSINGS

# The register port hands requests to clk through two-flop synchronizers with
# the data held stable while the request is up. Bound the data skew to one clk period.
set_max_delay 1164 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold check between asynchronous clocks, because the synchronizers resolve it.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge and read data return the same way, held stable until the request drops.
set_max_delay 1164 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold check between asynchronous clocks, because the synchronizers resolve it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
