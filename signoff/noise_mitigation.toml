include = ["signoff/noise_mitigation.limits.toml", "signoff/feed_points.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/noise_mitigation.v"
def = "build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.gds"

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
