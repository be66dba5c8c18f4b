# clocks
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional operation holds scan_en low, so every flop takes its data input
set_case_analysis 0 [get_ports scan_en]
# scan_mode low puts every reset behind its reset synchronizer
set_case_analysis 0 [get_ports scan_mode]

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl

# AFE samples, west edge
set main_clock [at_mean_arrival clk]
set_input_delay {*}$main_clock -max 5.0 [get_ports {afe_valid afe_sample_0[*] afe_sample_1[*]}]
set_input_delay {*}$main_clock -min 0.0 [get_ports {afe_valid afe_sample_0[*] afe_sample_1[*]}]

# FFT, notch edges
set_output_delay {*}$main_clock -max 3.5 [get_ports {cln_valid cln_sample_0[*] cln_sample_1[*]}]
set_output_delay {*}$main_clock -min 0.0 [get_ports {cln_valid cln_sample_0[*] cln_sample_1[*]}]
set_input_delay {*}$main_clock -max 3.5 [get_ports {tone_valid tone_first tone_i[*] tone_q[*]}]
set_input_delay {*}$main_clock -min 0.0 [get_ports {tone_valid tone_first tone_i[*] tone_q[*]}]

# equalizer error, re-modulated decisions and whitened tones, south edge
set south_inputs [get_ports {eqe_i[*] eqe_q[*] rmd_valid rmd_last rmd_sample_0[*] rmd_sample_1[*]}]
set south_outputs [get_ports {rmd_ready rmd_req rmd_req_lane[*] rmd_req_start[*] wht_valid wht_first wht_i[*] wht_q[*]}]
set_input_delay {*}$main_clock -max 4.5 $south_inputs
set_input_delay {*}$main_clock -min 0.0 $south_inputs
set_output_delay {*}$main_clock -max 4.5 $south_outputs
set_output_delay {*}$main_clock -min 0.0 $south_outputs

# scan ports, south edge; they carry no data while scan_en is low
set_input_delay 0.0 -clock clk [get_ports {scan_in[*]}]
set_output_delay 0.0 -clock clk [get_ports {scan_out[*]}]

# configuration ring, south edge
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 16.0 [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in ring_shift ring_update}]
set_output_delay {*}$ring_clock -max 16.0 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out]

source constraints/crossings.sdc
source constraints/asynchronous.sdc

# scan ports in functional operation: scan_en is low, so no shift data is
# captured and only the wire delay is bounded; hold stays checked, so that
# the flow's repair also serves the shift mode
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {scan_in[*]}]
# scan ports in functional operation: the chain ends drive scan_out, whose
# wire delay alone is bounded
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports {scan_out[*]}]
