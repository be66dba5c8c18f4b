#!/usr/bin/env python3
"""Four-state reset check of the control outputs of a gate-level netlist."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

import gate_sim

CONTROL_OUTPUTS = ["cln_valid", "rmd_ready", "rmd_req", "wht_valid", "wht_first", "ring_out"]
CAPTURE_BUFFERS = 2

BENCH = """`timescale 1ns/1ps
module reset_x_tb;
  localparam int LANES = {lanes};
  localparam int CFG_BITS = 26 * LANES + 31;
  localparam int RING_BITS = CFG_BITS + 24 * LANES + 31;
  localparam int RESET_CYCLES = {reset_cycles};
  localparam int CYCLE_LIMIT = {cycle_limit};
  localparam int MAINS_PERIOD = 1000;
  localparam int TAIL_CYCLES = 200;

{declarations}

{instance}

  always #5 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  // lanes 0 and 1 at phases 100 and 300, steps 2^-2 and 2^-3
  logic [RING_BITS-1:0] image = '0;
  logic [RING_BITS-1:0] seen = '0;

  initial begin
    image[0] = 1'b1;
    image[1 +: 3] = 3'd0;
    image[4 +: 22] = 22'd100;
    image[26] = 1'b1;
    image[27 +: 3] = 3'd1;
    image[30 +: 22] = 22'd300;
    image[26 * LANES +: 12] = 12'd4;
    image[26 * LANES + 12 +: 3] = 3'd2;
    image[26 * LANES + 15 +: 16] = 16'd1000;
  end

  // unknown control outputs
  int errors = 0;
  logic checking = 1'b0;
  bit reported [string];

  task automatic check(string name, logic value);
    if (checking && $isunknown(value)) begin
      if (!reported.exists(name))
        $display("%t: %s is unknown", $time, name);
      reported[name] = 1'b1;
      errors++;
    end
  endtask

  // main domain traffic
  logic released = 1'b0;
  int cycle = 0;
  int open_cycle = -1;
  int rise_cycle = -1;
  int fall_cycle = -1;
  logic previous_req = 1'bx;
  int mains_phase = 0;
  int tone_index = 0;
  int tones_out = 0;
  int transfers = 0;

  always @(negedge clk) begin
{checks}
    if (released) begin
      cycle++;
      if (open_cycle < 0 && cln_valid === 1'b1)
        open_cycle = cycle;
      if (wht_valid === 1'b1)
        tones_out++;
      if (rise_cycle < 0 && previous_req === 1'b0 && rmd_req === 1'b1)
        rise_cycle = cycle;
      if (rise_cycle >= 0 && fall_cycle < 0 && previous_req === 1'b1 && rmd_req === 1'b0)
        fall_cycle = cycle;
      previous_req = rmd_req;

      afe_valid = 1'b1;
      afe_sample_0 = 12'($urandom);
      afe_sample_1 = 12'($urandom);

      // afe_valid stays high, so every cycle advances and the crossings
      // are exactly MAINS_PERIOD pairs apart, which the tracker locks to
      if (open_cycle >= 0) begin
        mains_phase = (mains_phase + 1) % MAINS_PERIOD;
        mains_zc = mains_phase >= 20 && mains_phase < 23;
        tone_valid = 1'b1;
        tone_first = tone_index == 0;
        tone_index = (tone_index + 1) % 4096;
        tone_i = 16'($urandom);
        tone_q = 16'($urandom);
        eqe_i = 10'($urandom);
        eqe_q = 10'($urandom);
      end

      // re-modulator
      if (rmd_req !== 1'b1)
        transfers = 0;
      if (rmd_req === 1'b1 && transfers < 512) begin
        rmd_valid = 1'b1;
        rmd_last = transfers == 511;
        rmd_sample_0 = 12'($urandom);
        rmd_sample_1 = 12'($urandom);
        if (cln_valid === 1'b1 && rmd_ready === 1'b1)
          transfers++;
      end else begin
        rmd_valid = 1'b0;
        rmd_last = 1'b0;
      end
    end
  end

  // ring host, at falling edges of ring_clk
  task automatic ring_shift_through();
    for (int i = 0; i < RING_BITS; i++) begin
      seen[i] = ring_out;
      ring_in = image[i];
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_update_pulse();
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (16) @(negedge ring_clk);
  endtask

  function automatic int updates();
    int total = 0;
    for (int l = 0; l < LANES; l++)
      total += int'(seen[CFG_BITS + 23 + 24 * l + 16 +: 8]);
    return total;
  endfunction

  string failures = "";

  function automatic void failure(string text);
    failures = {{failures, failures == "" ? "" : ", ", text}};
  endfunction

  initial begin
    $timeformat(-9, 0, " ns", 0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge ring_clk);

    // The ring is programmed before the main release, because the initial
    // power is written only by the fill that follows a main reset.
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_shift_through();
    ring_update_pulse();
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    released = 1'b1;

    while (cycle < CYCLE_LIMIT && (fall_cycle < 0 || tones_out == 0))
      @(negedge clk);
    repeat (TAIL_CYCLES) @(negedge clk);

    // The first update only takes a snapshot of the live status, which the
    // second brings into the ring.
    @(negedge ring_clk);
    ring_update_pulse();
    ring_update_pulse();
    ring_shift_through();

    if (errors > 0)
      failure($sformatf("%0d unknown samples", errors));
    if (open_cycle < 0)
      failure("the ports never opened");
    if (rise_cycle < 0)
      failure("rmd_req never rose");
    else if (fall_cycle < 0)
      failure("rmd_req never fell");
    if (tones_out == 0)
      failure("no tones came out");
    if (seen[CFG_BITS-1:0] !== image[CFG_BITS-1:0])
      failure("configuration read back wrong");
    else if (updates() == 0)
      failure("no update counted in the status");
    if (failures == "")
      $display("RESET X PASS: {count} control outputs known through reset and %0d cycles after, ports open at %0d, rmd_req from %0d to %0d, %0d tones out, status locked %0d period %0d updates %0d",
               cycle, open_cycle, rise_cycle, fall_cycle, tones_out, seen[CFG_BITS], seen[CFG_BITS + 1 +: 22],
               updates());
    else
      $error("RESET X FAIL: %0s in %0d cycles", failures, cycle);
    $finish;
  end
endmodule
"""


def lane_count(netlist):
    """Template lanes, from the 512x32 SRAMs beside the two capture buffers."""
    macros = re.findall(r"^\s*RM_IHPSG13_1P_512x32\w*\s", Path(netlist).read_text(), re.M)
    if len(macros) <= CAPTURE_BUFFERS:
        sys.exit(f"{netlist}: {len(macros)} 512x32 SRAMs, so no template lane")
    return len(macros) - CAPTURE_BUFFERS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="synthesized netlist (default: files.synth of the sign-off configuration, else the flow's)")
    parser.add_argument("--top", default="noise_mitigation")
    parser.add_argument("--outputs", nargs="+", default=CONTROL_OUTPUTS)
    parser.add_argument("--reset-cycles", type=int, default=8, help="ring clock cycles in reset")
    parser.add_argument("--cycle-limit", type=int, default=12000, help="main clock cycles after the main reset to wait for an update")
    parser.add_argument("--work", default=str(gate_sim.PROJECT / "build/reset_x"))
    arguments = parser.parse_args()

    config = tomllib.loads((gate_sim.PROJECT / "signoff/noise_mitigation.toml").read_text())
    candidates = [gate_sim.PROJECT / config["files"]["synth"],
                  gate_sim.PROJECT / "build/flow/results/ihp-sg13g2/noise_mitigation/base/1_2_yosys.v"]
    netlist = arguments.netlist or next((str(path) for path in candidates if path.exists()), None)
    if netlist is None:
        sys.exit("no synthesized netlist found")
    ports = gate_sim.top_ports(netlist, arguments.top)
    missing = [name for name in arguments.outputs if ports.get(name, ("",))[0] != "output"]
    if missing:
        sys.exit(f"{netlist}: no output {' '.join(missing)}")
    lanes = lane_count(netlist)

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "reset_x_tb.sv"
    bench.write_text(BENCH.format(
        lanes=lanes,
        reset_cycles=arguments.reset_cycles,
        cycle_limit=arguments.cycle_limit,
        declarations=gate_sim.port_declarations(ports),
        instance=gate_sim.instance(arguments.top, ports),
        checks="\n".join(f'    check("{name}", ^{name});' for name in arguments.outputs),
        count=len(arguments.outputs),
    ))

    print(f"netlist {netlist}")
    print(f"template lanes {lanes}")
    print("control outputs " + " ".join(arguments.outputs))
    status = gate_sim.simulate(work, netlist, bench, "reset_x_tb")
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
