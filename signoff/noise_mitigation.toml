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

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# release 1.2 goals: power recovery of 10% against release 1.1's 20.24 mW
# at the typical corner on the sustained workload, with setup margin kept
[[goal]]
figure = "power_mw"
max = 18.2

[[goal]]
figure = "setup_slack_ns"
min = 0.5

# pin compatibility with release 1.4
[frozen]
start = "build/release-1.3/2_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 is a drop-in for release 1.4 at the chip, and release 1.4 kept the ports, pins, pin order and outline of release 1.3, which its floorplan stage fixes and its floorplan DEF holds"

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

# the project's own checks (scripts/own_checks.sh), each on a damaged copy
# of its input

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/break_scan_chain.py build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.v build/flow/reports/ihp-sg13g2/noise_mitigation/base/scan_chains.txt 3"
command = "scripts/own_checks.sh scan_shift"
says = "wrong bits, first at chain 3"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.v"]

[[fault]]
name = "register_input_cut"
build = "python3 tests/faults/tie_register_input.py build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.v u_sample_input.stall_en_input 0"
command = "scripts/own_checks.sh capture"
says = "first mismatch u_sample_input.stall_en_input"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.v", "build/flow/synth/noise_mitigation.v"]

[[fault]]
name = "request_reset_dropped"
build = "python3 tests/faults/drop_reset.py build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.v u_engine.rmd_req"
command = "scripts/own_checks.sh reset_x"
says = "unknown: rmd_req"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.v"]

[[fault]]
name = "inverters_upsized"
build = "sed -i -E 's/^( *- [^ ]+ )sg13g2_inv_1 /\\1sg13g2_inv_16 /' build/flow/results/ihp-sg13g2/noise_mitigation/base/3_3_place_gp.def"
command = "UTILIZATION_DESIGN=build/flow/results/ihp-sg13g2/noise_mitigation/base/3_3_place_gp.def scripts/own_checks.sh utilization"
says = "FAIL: utilization over the L"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/base/3_3_place_gp.def"]

[[fault]]
name = "port_buffer_in_notch"
build = "sed -i -E 's/^( *- port_buffer_scan_en sg13g2_buf_2 \\+ PLACED \\( )[0-9]+ [0-9]+/\\11600000 1000000/' build/flow/results/ihp-sg13g2/noise_mitigation/base/3_3_place_gp.def"
command = "UTILIZATION_DESIGN=build/flow/results/ihp-sg13g2/noise_mitigation/base/3_3_place_gp.def scripts/own_checks.sh utilization"
says = "FAIL: port buffers in the L's rows"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/base/3_3_place_gp.def"]

[[fault]]
name = "clock_leaf_late"
build = "python3 tests/faults/inflate_net.py build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.spef 'clknet_leaf_*' 10000 --count 1"
command = "scripts/own_checks.sh skew"
says = "over the limit of"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.odb", "build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.spef", "build/handoff/noise_mitigation_slow.spef", "build/handoff/noise_mitigation_fast.spef"]

[[fault]]
name = "clock_pin_detached"
build = "python3 tests/faults/detach_clock_pin.py build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.def 'u_config_regs.snapshot*'"
command = "SKEW_DESIGN=build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.def scripts/own_checks.sh skew"
says = "clock pins with no clock arrival"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.def", "build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.spef", "build/handoff/noise_mitigation_slow.spef", "build/handoff/noise_mitigation_fast.spef"]

[[fault]]
name = "stall_wires_slow"
build = "python3 tests/faults/inflate_net.py build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.spef 'u_sample_input.stall_en_*' 10000"
command = "scripts/own_checks.sh stall_bcast"
says = "setup violated on the stall enable or the broadcast"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.odb", "build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.spef"]

[[fault]]
name = "tone_latency_wrong"
build = "sed -i 's/^FIGURE tone_latency 6/FIGURE tone_latency 7/' tests/cases/bench_figures.log"
command = "BENCH_FIGURES=tests/cases/bench_figures.log scripts/own_checks.sh bench_figures"
says = "tone_latency: 7, goal 1 to 6, FAIL"

[[fault]]
name = "broadcast_renamed"
build = "sed -i 's/bcast_/bcst_/g' build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.def"
command = "STALL_DESIGN=build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.def scripts/own_checks.sh stall_bcast"
says = "no timed path through the bcast_ nets"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.def", "build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.spef"]

# the hand-off check of the views (make handoff), each part
# on a damaged view

[[fault]]
name = "handoff_boundary_rectangle"
build = "cp build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.gds build/handoff/noise_mitigation.gds"
command = "make -s handoff-check HANDOFF_PARTS=layout HANDOFF_DIR=build/handoff"
says = "not the L"
needs = ["build/handoff/noise_mitigation.gds", "build/handoff/noise_mitigation.lef", "build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.gds"]

[[fault]]
name = "handoff_shape_in_notch"
build = "python3 -c \"import klayout.db as db; path = 'build/handoff/noise_mitigation.gds'; layout = db.Layout(); layout.read(path); layout.top_cell().shapes(layout.layer(10, 0)).insert(db.Box(1500000, 1000000, 1501000, 1001000)); layout.write(path)\""
command = "make -s handoff-check HANDOFF_PARTS=layout HANDOFF_DIR=build/handoff"
says = "GDS shape on 10/0 in the notch"
needs = ["build/handoff/noise_mitigation.gds", "build/handoff/noise_mitigation.lef", "build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.gds"]

[[fault]]
name = "handoff_pin_layer"
build = "sed -i '/^  PIN clk$/,/^  END clk$/s/^      LAYER Metal3 ;/      LAYER Metal4 ;/' build/handoff/noise_mitigation.lef"
command = "make -s handoff-check HANDOFF_PARTS=layout HANDOFF_DIR=build/handoff"
says = "pin clk on Metal4, planned Metal3"
needs = ["build/handoff/noise_mitigation.gds", "build/handoff/noise_mitigation.lef", "build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.gds"]

[[fault]]
name = "handoff_constraints_helper"
build = "sed -i '1i set main_clock [at_mean_arrival clk]' build/handoff/noise_mitigation_func.sdc"
command = "make -s handoff-check HANDOFF_PARTS=constraints HANDOFF_DIR=build/handoff"
says = "read_sdc says"
needs = ["build/handoff/noise_mitigation.v", "build/handoff/noise_mitigation_func.sdc", "build/handoff/noise_mitigation_shift.sdc", "build/handoff/noise_mitigation_capture.sdc"]

[[fault]]
name = "handoff_port_unconstrained"
build = "sed -i '/^set_input_delay .*\\[get_ports {afe_valid}\\]$/d' build/handoff/noise_mitigation_shift.sdc"
command = "make -s handoff-check HANDOFF_PARTS=constraints HANDOFF_DIR=build/handoff"
says = "unconstrained port afe_valid"
needs = ["build/handoff/noise_mitigation.v", "build/handoff/noise_mitigation_func.sdc", "build/handoff/noise_mitigation_shift.sdc", "build/handoff/noise_mitigation_capture.sdc"]

[[fault]]
name = "handoff_liberty_arc"
build = '''python3 -c "import re; path = 'build/handoff/noise_mitigation_slow.lib'; text = open(path).read(); start = text.index('cell_rise', text.index('pin (\"cln_valid\")')); end = text.index(');', start); text = text[:start] + re.sub(r'-?[0-9]+[.][0-9]+', lambda match: f'{float(match[0]) + 0.1:.5f}', text[start:end]) + text[end:]; open(path, 'w').write(text)"'''
command = "make -s handoff-check HANDOFF_PARTS=timing HANDOFF_DIR=build/handoff"
says = "clock to output max, worst cln_valid"
needs = ["build/handoff/noise_mitigation_slow.lib", "build/flow/reports/ihp-sg13g2/noise_mitigation/base/handoff/port_timing_slow.log"]

# the status counters wrap at 255; the saturation of one counter put back
# into a copy of the RTL fails the wrap run, which reads 255 where the model
# has wrapped
[[fault]]
name = "missed_held_at_255"
build = '''sed -i "s/if (new_miss\[l\]) begin/if (new_miss[l] \&\& miss_count[l] != 8'hff) begin/" rtl/capture_buffer.sv'''
fails = "bench"

# a crossing drops a lane whose phase is not below the measured period;
# the rule taken out of a copy of the RTL (release 1.5's drop on the enable
# alone) fails the overrun run, whose lanes 2 and 3 leave the period while
# a buffer is reserved for one of them
[[fault]]
name = "reach_ignored_at_crossing"
build = '''sed -i "s/lane_in_reach\[l\] = lane_enable_shadow\[l\] \&\& (lane_phase_shadow\[l\] < measured);/lane_in_reach[l] = lane_enable_shadow[l];/" rtl/mains_tracker.sv'''
fails = "bench"

[[fault]]
name = "clock_root_slow"
build = "python3 tests/faults/inflate_net.py build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.spef 'clk' 150"
command = "scripts/own_checks.sh skew"
says = "moved by more than"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.odb", "build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.spef", "build/handoff/noise_mitigation_slow.spef", "build/handoff/noise_mitigation_fast.spef"]

[[fault]]
name = "magic_rules_resistance_high"
build = "mkdir -p build/faults && awk '/RESOVER/ { res = 1 } /^Metal [0-9]+ (OVER|UNDER|DIAGUNDER|OVERUNDER)/ { res = 0 } res && NF == 4 && $1 ~ /^[0-9.]+$/ { $4 = $4 * 20 } { print }' $PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.max.magic.rules > build/faults/heavy_max.rules"
command = "RC_RULES_slow=$(test -f build/faults/heavy_max.rules && echo build/faults/heavy_max.rules || echo $PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.max.magic.rules) scripts/own_checks.sh rc_rules"
says = "below the floor of -1.252 ns"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.odb"]

# template hold and step tag
# Each update takes the hold and k from the step tag of its claimed buffer.
# A draw of 30 mutants seldom lands in this logic, so each of these faults,
# planted in a copy of the RTL, must fail the bench: the overrun run's two
# late claims, seen through the lane's next window, or the engine's
# assertions on a held update.
[[fault]]
name = "step_tag_from_lane_at_claim"
build = '''sed -i "s/assign full_step = step_tag\[oldest_full\];/assign full_step = owner_step[oldest_full];/" rtl/capture_buffer.sv'''
fails = "bench"

[[fault]]
name = "step_from_written_step_at_claim"
build = '''sed -i "s/assign full_step = step_tag\[oldest_full\];/assign full_step = owner_step[oldest_full];/" rtl/capture_buffer.sv && sed -i "s/^    \.step_active        (step_active),$/    .step_active        (lane_step_shadow),/" rtl/noise_mitigation.sv'''
fails = "bench"

[[fault]]
name = "step_tag_load_stuck_off"
build = '''sed -i "s/if (stall_en_capture \&\& state\[b\] == CAPTURING \&\& count\[b\] == '0) begin/if (1'b0) begin/" rtl/capture_buffer.sv'''
fails = "bench"

[[fault]]
name = "step_tag_load_stuck_on"
build = '''sed -i -e "s/always_ff @(posedge window_clk\[b\]) begin/always_ff @(posedge clk) begin/" -e "s/if (stall_en_capture \&\& state\[b\] == CAPTURING \&\& count\[b\] == '0) begin/if (stall_en_capture) begin/" rtl/capture_buffer.sv'''
fails = "bench"

[[fault]]
name = "hold_ignored_at_engine_access"
build = '''sed -i "s/((read_next \&\& access_trained) || (write_next \&\& !hold));/((read_next \&\& access_trained) || write_next);/" rtl/update_engine.sv'''
fails = "bench"

[[fault]]
name = "hold_ignored_at_gain_write"
build = '''sed -i "s/gain_write\[l\] <= (lane == 3'(l)) \&\& !hold;/gain_write[l] <= (lane == 3'(l));/" rtl/update_engine.sv'''
fails = "bench"

[[fault]]
name = "hold_ignored_at_template_write_broadcast"
build = '''sed -i "s/bcast_tpl_write <= write_next \&\& !hold;/bcast_tpl_write <= write_next;/" rtl/update_engine.sv'''
fails = "bench"
