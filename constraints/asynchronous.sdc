# asynchronous inputs: the zero crossing enters a two-stage synchronizer in
# clk, and the resets assert asynchronously and are released through
# reset_sync in their own domain
set asynchronous_inputs [get_ports {mains_zc rst_n ring_rst_n}]
set_input_delay 0.0 -clock clk [get_ports {mains_zc rst_n}]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# asynchronous inputs: the delay to the first register is bounded, to one
# main clock period, whatever the clock edge
set_max_delay $crossing_bound -ignore_clock_latency -from $asynchronous_inputs
# asynchronous inputs change at any time, so they have no hold relation
set_false_path -hold -from $asynchronous_inputs
