# clocks, both at the tester's rate; the tester pulses one of them for each
# capture, so a path between them never launches and captures on one pulse
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan_mode holds the reset synchronizers open, so the resets come from the
# ports; scan_en is left live, so that its own transition to every scan
# multiplexer and clock gate test enable is timed
set_case_analysis 1 [get_ports scan_mode]

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl

# main clock ports
set main_clock [at_mean_arrival clk]
set main_inputs [get_ports {afe_valid afe_sample_0[*] afe_sample_1[*] tone_valid tone_first tone_i[*] tone_q[*] eqe_i[*] eqe_q[*] rmd_valid rmd_last rmd_sample_0[*] rmd_sample_1[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] mains_zc rst_n scan_en}]
set main_outputs [get_ports {cln_valid cln_sample_0[*] cln_sample_1[*] rmd_ready rmd_req rmd_req_lane[*] rmd_req_start[*] wht_valid wht_first wht_i[*] wht_q[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$main_clock -max 16.0 $main_inputs
set_input_delay {*}$main_clock -min 0.0 $main_inputs
set_output_delay {*}$main_clock -max 16.0 $main_outputs
set_output_delay {*}$main_clock -min 0.0 $main_outputs

# ring clock ports, with the ring clock's scan chain on scan_in[7] and scan_out[7]
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in ring_shift ring_update scan_in[7] ring_rst_n}]
set_input_delay {*}$ring_clock -max 16.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 16.0 [get_ports {ring_out scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out scan_out[7]}]

# crossings between the registers of the two clocks keep their functional
# bound. scan_en, which the tester drives against clk, is no crossing: its
# paths to the ring registers are timed against ring_clk, whose tree is the
# shorter, so they keep setup and hold.
set crossing_bound 10.0
set main_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]

# crossing from clk into ring_clk: delay bounded, no clock relation
set_max_delay $crossing_bound -ignore_clock_latency -from $main_registers -to [get_clocks ring_clk]
# crossing from ring_clk into clk: delay bounded, no clock relation
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_registers -to [get_clocks clk]
# hold between asynchronous clocks has no meaning; the synchronizers take it
set_false_path -hold -from $main_registers -to [get_clocks ring_clk]
# hold between asynchronous clocks has no meaning; the synchronizers take it
set_false_path -hold -from $ring_registers -to [get_clocks clk]
