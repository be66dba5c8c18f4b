# clocks, both at the scan shift rate
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift holds scan_en high, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# scan_mode holds the reset synchronizers open, so the resets come from rst_n
set_case_analysis 1 [get_ports scan_mode]

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl

# main clock ports
set main_clock [at_mean_arrival clk]
set main_inputs [get_ports {afe_valid afe_sample_0[*] afe_sample_1[*] tone_valid tone_first tone_i[*] tone_q[*] eqe_i[*] eqe_q[*] rmd_valid rmd_last rmd_sample_0[*] rmd_sample_1[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set main_outputs [get_ports {cln_valid cln_sample_0[*] cln_sample_1[*] rmd_ready rmd_req rmd_req_lane[*] rmd_req_start[*] wht_valid wht_first wht_i[*] wht_q[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$main_clock -max 16.0 $main_inputs
set_input_delay {*}$main_clock -min 0.0 $main_inputs
set_output_delay {*}$main_clock -max 16.0 $main_outputs
set_output_delay {*}$main_clock -min 0.0 $main_outputs

# ring clock ports, with the ring clock's scan chain on scan_in[7] and scan_out[7]
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 16.0 [get_ports {ring_in ring_shift ring_update scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in ring_shift ring_update scan_in[7]}]
set_output_delay {*}$ring_clock -max 16.0 [get_ports {ring_out scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out scan_out[7]}]

source constraints/crossings.sdc
source constraints/asynchronous.sdc
