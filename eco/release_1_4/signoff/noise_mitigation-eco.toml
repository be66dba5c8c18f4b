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

# the project's own checks (scripts/own_checks.sh) on the ECO layout, each on
# a damaged copy of its input

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/break_scan_chain.py build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.v build/flow/reports/ihp-sg13g2/noise_mitigation/eco/scan_chains.txt 3"
command = "OWN_RESULTS=build/flow/results/ihp-sg13g2/noise_mitigation/eco OWN_CHECKS_DIR=build/checks/eco scripts/own_checks.sh scan_shift"
says = "wrong bits, first at chain 3"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.v"]

[[fault]]
name = "register_input_cut"
build = "python3 tests/faults/tie_register_input.py build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.v u_sample_input.stall_en_input 0"
command = "OWN_RESULTS=build/flow/results/ihp-sg13g2/noise_mitigation/eco OWN_CHECKS_DIR=build/checks/eco CAPTURE_REFERENCE=build/eco/flow/synth/noise_mitigation.v scripts/own_checks.sh capture"
says = "first mismatch u_sample_input.stall_en_input"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.v", "build/eco/flow/synth/noise_mitigation.v"]

[[fault]]
name = "request_reset_dropped"
build = "python3 tests/faults/drop_reset.py build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.v u_engine.rmd_req"
command = "OWN_RESULTS=build/flow/results/ihp-sg13g2/noise_mitigation/eco OWN_CHECKS_DIR=build/checks/eco scripts/own_checks.sh reset_x"
says = "unknown: rmd_req"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.v"]

[[fault]]
name = "inverters_upsized"
build = "sed -i -E 's/^( *- [^ ]+ )sg13g2_inv_1 /\\1sg13g2_inv_16 /' build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.def"
command = "OWN_RESULTS=build/flow/results/ihp-sg13g2/noise_mitigation/eco OWN_CHECKS_DIR=build/checks/eco UTILIZATION_DESIGN=build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.def scripts/own_checks.sh utilization"
says = "FAIL: utilization over the L"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.def"]

[[fault]]
name = "clock_leaf_late"
build = "python3 tests/faults/inflate_net.py build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.spef 'clknet_leaf_*' 10000 --count 1"
command = "OWN_RESULTS=build/flow/results/ihp-sg13g2/noise_mitigation/eco OWN_HANDOFF=build/handoff OWN_CHECKS_DIR=build/checks/eco scripts/own_checks.sh skew"
says = "over the limit of"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.odb", "build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.spef", "build/handoff/noise_mitigation_slow.spef", "build/handoff/noise_mitigation_fast.spef"]

[[fault]]
name = "clock_pin_detached"
build = "python3 tests/faults/detach_clock_pin.py build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.def 'u_config_regs.snapshot*'"
command = "OWN_RESULTS=build/flow/results/ihp-sg13g2/noise_mitigation/eco OWN_HANDOFF=build/handoff OWN_CHECKS_DIR=build/checks/eco SKEW_DESIGN=build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.def scripts/own_checks.sh skew"
says = "clock pins with no clock arrival"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.def", "build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.spef", "build/handoff/noise_mitigation_slow.spef", "build/handoff/noise_mitigation_fast.spef"]

[[fault]]
name = "stall_wires_slow"
build = "python3 tests/faults/inflate_net.py build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.spef 'u_sample_input.stall_en_*' 10000"
command = "OWN_RESULTS=build/flow/results/ihp-sg13g2/noise_mitigation/eco OWN_CHECKS_DIR=build/checks/eco scripts/own_checks.sh stall_bcast"
says = "setup violated on the stall enable or the broadcast"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.odb", "build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.spef"]

# the bench figures are read from a testbench log, which the ECO does not change
[[fault]]
name = "tone_latency_wrong"
build = "sed -i 's/^FIGURE tone_latency 6/FIGURE tone_latency 7/' tests/cases/bench_figures.log"
command = "BENCH_FIGURES=tests/cases/bench_figures.log OWN_CHECKS_DIR=build/checks/eco scripts/own_checks.sh bench_figures"
says = "tone_latency: 7, goal 1 to 6, FAIL"

[[fault]]
name = "broadcast_renamed"
build = "sed -i 's/bcast_/bcst_/g' build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.def"
command = "OWN_RESULTS=build/flow/results/ihp-sg13g2/noise_mitigation/eco OWN_CHECKS_DIR=build/checks/eco STALL_DESIGN=build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.def scripts/own_checks.sh stall_bcast"
says = "no timed path through the bcast_ nets"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.def", "build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.spef"]

[[fault]]
name = "clock_root_slow"
build = "python3 tests/faults/inflate_net.py build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.spef 'clk' 150"
command = "OWN_RESULTS=build/flow/results/ihp-sg13g2/noise_mitigation/eco OWN_HANDOFF=build/handoff OWN_CHECKS_DIR=build/checks/eco scripts/own_checks.sh skew"
says = "moved by more than"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.odb", "build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.spef", "build/handoff/noise_mitigation_slow.spef", "build/handoff/noise_mitigation_fast.spef"]

[[fault]]
name = "magic_rules_resistance_high"
build = "mkdir -p build/faults && awk '/RESOVER/ { res = 1 } /^Metal [0-9]+ (OVER|UNDER|DIAGUNDER|OVERUNDER)/ { res = 0 } res && NF == 4 && $1 ~ /^[0-9.]+$/ { $4 = $4 * 20 } { print }' $PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.max.magic.rules > build/faults/heavy_max.rules"
command = "RC_RULES_slow=$(test -f build/faults/heavy_max.rules && echo build/faults/heavy_max.rules || echo $PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.max.magic.rules) OWN_RESULTS=build/flow/results/ihp-sg13g2/noise_mitigation/eco OWN_CHECKS_DIR=build/checks/eco scripts/own_checks.sh rc_rules"
says = "below the floor of -1.252 ns"
needs = ["build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.odb"]

# the hand-off check of the release 1.4 views (make handoff), each part on a
# damaged view

[[fault]]
name = "handoff_boundary_rectangle"
build = "cp build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.gds build/handoff/noise_mitigation.gds"
command = "make -s handoff-check HANDOFF_PARTS=layout HANDOFF_DIR=build/handoff HANDOFF_PATCHED=build/eco/src RESULTS=build/flow/results/ihp-sg13g2/noise_mitigation/eco REPORTS=build/flow/reports/ihp-sg13g2/noise_mitigation/eco"
says = "not the L"
needs = ["build/handoff/noise_mitigation.gds", "build/handoff/noise_mitigation.lef", "build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.gds"]

[[fault]]
name = "handoff_shape_in_notch"
build = "python3 -c \"import klayout.db as db; path = 'build/handoff/noise_mitigation.gds'; layout = db.Layout(); layout.read(path); layout.top_cell().shapes(layout.layer(10, 0)).insert(db.Box(1500000, 1000000, 1501000, 1001000)); layout.write(path)\""
command = "make -s handoff-check HANDOFF_PARTS=layout HANDOFF_DIR=build/handoff HANDOFF_PATCHED=build/eco/src RESULTS=build/flow/results/ihp-sg13g2/noise_mitigation/eco REPORTS=build/flow/reports/ihp-sg13g2/noise_mitigation/eco"
says = "GDS shape on 10/0 in the notch"
needs = ["build/handoff/noise_mitigation.gds", "build/handoff/noise_mitigation.lef", "build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.gds"]

[[fault]]
name = "handoff_pin_layer"
build = "sed -i '/^  PIN clk$/,/^  END clk$/s/^      LAYER Metal3 ;/      LAYER Metal4 ;/' build/handoff/noise_mitigation.lef"
command = "make -s handoff-check HANDOFF_PARTS=layout HANDOFF_DIR=build/handoff HANDOFF_PATCHED=build/eco/src RESULTS=build/flow/results/ihp-sg13g2/noise_mitigation/eco REPORTS=build/flow/reports/ihp-sg13g2/noise_mitigation/eco"
says = "pin clk on Metal4, planned Metal3"
needs = ["build/handoff/noise_mitigation.gds", "build/handoff/noise_mitigation.lef", "build/flow/results/ihp-sg13g2/noise_mitigation/eco/6_final.gds"]

[[fault]]
name = "handoff_constraints_helper"
build = "sed -i '1i set main_clock [at_mean_arrival clk]' build/handoff/noise_mitigation_func.sdc"
command = "make -s handoff-check HANDOFF_PARTS=constraints HANDOFF_DIR=build/handoff HANDOFF_PATCHED=build/eco/src RESULTS=build/flow/results/ihp-sg13g2/noise_mitigation/eco REPORTS=build/flow/reports/ihp-sg13g2/noise_mitigation/eco"
says = "read_sdc says"
needs = ["build/handoff/noise_mitigation.v", "build/handoff/noise_mitigation_func.sdc", "build/handoff/noise_mitigation_shift.sdc", "build/handoff/noise_mitigation_capture.sdc"]

[[fault]]
name = "handoff_port_unconstrained"
build = "sed -i '/^set_input_delay .*\\[get_ports {afe_valid}\\]$/d' build/handoff/noise_mitigation_shift.sdc"
command = "make -s handoff-check HANDOFF_PARTS=constraints HANDOFF_DIR=build/handoff HANDOFF_PATCHED=build/eco/src RESULTS=build/flow/results/ihp-sg13g2/noise_mitigation/eco REPORTS=build/flow/reports/ihp-sg13g2/noise_mitigation/eco"
says = "unconstrained port afe_valid"
needs = ["build/handoff/noise_mitigation.v", "build/handoff/noise_mitigation_func.sdc", "build/handoff/noise_mitigation_shift.sdc", "build/handoff/noise_mitigation_capture.sdc"]

[[fault]]
name = "handoff_liberty_arc"
build = '''python3 -c "import re; path = 'build/handoff/noise_mitigation_slow.lib'; text = open(path).read(); start = text.index('cell_rise', text.index('pin (\"cln_valid\")')); end = text.index(');', start); text = text[:start] + re.sub(r'-?[0-9]+[.][0-9]+', lambda match: f'{float(match[0]) + 0.1:.5f}', text[start:end]) + text[end:]; open(path, 'w').write(text)"'''
command = "make -s handoff-check HANDOFF_PARTS=timing HANDOFF_DIR=build/handoff HANDOFF_PATCHED=build/eco/src RESULTS=build/flow/results/ihp-sg13g2/noise_mitigation/eco REPORTS=build/flow/reports/ihp-sg13g2/noise_mitigation/eco"
says = "clock to output max, worst cln_valid"
needs = ["build/handoff/noise_mitigation_slow.lib", "build/flow/reports/ihp-sg13g2/noise_mitigation/eco/handoff/port_timing_slow.log"]

# the status counters wrap at 255; the saturation of one counter put back
# into the patched copy fails the wrap run, which reads 255 where the model
# has wrapped
[[fault]]
name = "missed_held_at_255"
build = '''sed -i "s/if (new_miss\[l\]) begin/if (new_miss[l] \&\& miss_count[l] != 8'hff) begin/" build/eco/src/rtl/capture_buffer.sv'''
fails = "bench"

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
