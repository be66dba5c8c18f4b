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

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# release 1.4, a metal-only change on release 1.3: the release 1.2 goals
# kept, and no cell added, removed, resized or moved
[[goal]]
figure = "power_mw"
max = 18.2

[[goal]]
figure = "setup_slack_ns"
min = 0.5

[frozen]
start = "build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "release 1.4 reconnects spare cells of release 1.3 in metal only; its base layers, ports, pins, outline, clock tree and placement are release 1.3's"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# nets whose wiring changes: the 68 that the change script reconnects (the
# 32 new nets, the 12 step registers' outputs, four write, four gain-write
# and four enable-term nets, and the 12 tie nets of the four groups) and the
# one neighbour that the router moves (eco_nets_moved.txt of its report)
[[goal]]
figure = "nets_rerouted"
max = 69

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

# template hold mutants
# The hold gates both the enable and the write of the lane macro in an
# engine write cycle, and either gate alone stops the write, so taking the
# hold out of one of them changes no port: the cycle becomes a read at the
# write address that the read register never loads, or stays no access.
# The lane's assertion held_write_no_access, which states the specified
# no-access, fails the bench on each.
[[fault]]
name = "hold_ignored_at_macro_write"
build = '''sed -i -e 's/engine_access \& bcast_tpl_write \& ~hold;/engine_access \& bcast_tpl_write;/' build/eco/src/rtl/template_lane.sv'''
fails = "bench"

[[fault]]
name = "hold_ignored_at_macro_enable"
build = '''sed -i -e 's/engine_access \& ~(bcast_tpl_write \& hold);/engine_access;/' build/eco/src/rtl/template_lane.sv'''
fails = "bench"

[[fault]]
name = "hold_ignored_at_gain"
build = '''sed -i -e "s/stall_en_lane \&\& gain_load)/stall_en_lane \&\& gain_write)/" -e "s/trained <= 1'b1;/trained <= trained | ~hold;/" build/eco/src/rtl/template_lane.sv'''
fails = "bench"

[[fault]]
name = "hold_ignored_at_trained_flag"
build = '''sed -i -e "s/stall_en_lane \&\& gain_load)/stall_en_lane \&\& gain_write)/" -e "s/gain <= bcast_gain;/gain <= hold ? gain : bcast_gain;/" build/eco/src/rtl/template_lane.sv'''
fails = "bench"

[[fault]]
name = "hold_from_written_step"
build = '''sed -i "s/assign hold = step_active == 3'd7;/assign hold = step_shadow == 3'd7;/" build/eco/src/rtl/template_lane.sv'''
fails = "bench"
