include = ["signoff/noise_mitigation.limits.toml", "signoff/feed_points.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/flow/synth/noise_mitigation.v"
def = "build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["mains_zc"]
reason = "the AFE's zero-crossing pulse is asynchronous to clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage synchronizer in each domain"

# scan outputs in functional mode
[[crossing]]
scheme = "other"
from = ["u_config_ring.*"]
to = ["scan_out*"]
reason = "the ring chain ends on scan_out[7], which the tester reads in shift mode only, where both clocks are one"

# configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.transfer_req", "u_config_regs.transfer_ack", "u_config_regs.reload_req"]
reason = "four-phase request and acknowledge, and the reload request after a main reset"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.image"]
reason = "held from the request until the acknowledge is seen, copied once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.snapshot"]
reason = "written only while the request is high, read by an update when no transfer is in flight"


[frozen]
start = "build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
except = [
  "eco_wrap_*",
  "FILLER_192_1814", "FILLER_192_1816", "FILLER_192_1818", "FILLER_192_1820",
  "FILLER_207_1697", "FILLER_207_1699", "FILLER_207_1701", "FILLER_207_1703",
  "FILLER_215_1785", "FILLER_215_1787", "FILLER_215_1789", "FILLER_215_1791",
  "FILLER_219_1596", "FILLER_219_1598", "FILLER_219_1600", "FILLER_219_1602",
  "FILLER_230_1575", "FILLER_230_1577", "FILLER_230_1579", "FILLER_230_1581",
  "FILLER_230_1972", "FILLER_230_1974", "FILLER_230_1976", "FILLER_230_1978",
  "FILLER_249_1562", "FILLER_249_1564", "FILLER_249_1566", "FILLER_249_1568",
  "FILLER_260_1683", "FILLER_260_1685", "FILLER_260_1687", "FILLER_260_1689",
  "FILLER_260_1796", "FILLER_260_1798", "FILLER_260_1800", "FILLER_260_1802",
]
reason = "synthesis formed each counter's top bit as its carry OR its own value, since 255 + 1 could not occur, so every counter gets one new xor2 (eco_wrap_*), each placed where it replaces four sg13g2_fill_2 cells (the FILLER_* names)"

# ECO size, from the edit list: nine xor2 cells and nothing else; 49 nets
# rewired (four or five of each counter's own nets and the eleven tie nets
# that its inputs join), and at most one neighbouring net for each new cell
# whose wire the router moves to reach the new pins
[[goal]]
figure = "cells_added"
max = 9

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 58

# the saturation of one counter put back into the patched copy; the wrap run
# then reads 255 where the model has wrapped
[[fault]]
name = "missed_held_at_255"
build = '''sed -i "s/if (new_miss\[l\]) begin/if (new_miss[l] \&\& miss_count[l] != 8'hff) begin/" build/eco/src/rtl/capture_buffer.sv'''
fails = "bench"
