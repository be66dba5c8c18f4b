#!/usr/bin/env python3
"""Resets a gate-level netlist from an unknown state, with every other
input at 0 and both clocks running, raises the valid inputs after the
release so that the pipelines advance, and fails if a control output is
unknown at any clock edge from the first in reset to the end, or if the
ports never open."""

import argparse
import sys
import tomllib
from pathlib import Path

import gate_sim

CONTROL_OUTPUTS = ["cln_valid", "rmd_ready", "rmd_req", "wht_valid", "wht_first", "ring_out"]
VALID_INPUTS = ["afe_valid", "tone_valid", "rmd_valid"]

BENCH = """`timescale 1ns/1ps
module reset_x_tb;
  localparam int RESET_CYCLES = {reset_cycles};
  localparam int RUN_CYCLES = {run_cycles};

{declarations}

{instance}

  always #5 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  int errors = 0;
  int advancing = 0;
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

  always @(negedge clk) begin
{checks}
    if (cln_valid === 1'b1)
      advancing++;
  end

  initial begin
    $timeformat(-9, 0, " ns", 0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #3;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    {advance}
    repeat (RUN_CYCLES) @(posedge clk);
    if (errors == 0 && advancing > 0)
      $display("RESET X PASS: {count} control outputs known through reset and %0d cycles after, %0d of them advancing",
               RUN_CYCLES, advancing);
    else if (errors == 0)
      $error("RESET X FAIL: the ports never opened in %0d cycles", RUN_CYCLES);
    else
      $error("RESET X FAIL: %0d unknown samples", errors);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="synthesized netlist (default: files.synth of the sign-off configuration, else the flow's)")
    parser.add_argument("--top", default="noise_mitigation")
    parser.add_argument("--outputs", nargs="+", default=CONTROL_OUTPUTS)
    parser.add_argument("--reset-cycles", type=int, default=8, help="ring clock cycles in reset")
    parser.add_argument("--run-cycles", type=int, default=2000, help="main clock cycles after reset")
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

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "reset_x_tb.sv"
    bench.write_text(BENCH.format(
        reset_cycles=arguments.reset_cycles,
        run_cycles=arguments.run_cycles,
        declarations=gate_sim.port_declarations(ports),
        instance=gate_sim.instance(arguments.top, ports),
        checks="\n".join(f'    check("{name}", ^{name});' for name in arguments.outputs),
        advance=" ".join(f"{name} = 1'b1;" for name in VALID_INPUTS if ports.get(name, ("",))[0] == "input"),
        count=len(arguments.outputs),
    ))

    print(f"netlist {netlist}")
    print("control outputs " + " ".join(arguments.outputs))
    status = gate_sim.simulate(work, netlist, bench, "reset_x_tb")
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
