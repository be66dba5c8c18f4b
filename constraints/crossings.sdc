# clk and ring_clk are asynchronous. Every crossing passes a two-stage
# synchronizer or carries data held until a synchronized request qualifies
# it, so only the wire and cell delay is bounded, to one main clock period.
set crossing_bound 10.0

# crossing from clk into ring_clk: delay bounded, no clock relation
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# crossing from ring_clk into clk: delay bounded, no clock relation
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# hold between asynchronous clocks has no meaning; the synchronizers take it
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# hold between asynchronous clocks has no meaning; the synchronizers take it
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
