#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a placed or final
netlist and checks that each scan_out repeats its scan_in after the
chain's length."""

import argparse
import sys
from pathlib import Path

import gate_sim

FLOW = gate_sim.PROJECT / "build/flow"
FINAL_NETLIST = FLOW / "results/ihp-sg13g2/noise_mitigation/base/6_final.v"

BENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int CYCLES = {cycles};

{declarations}

{instance}

  // shift at 25 MHz in both clocks
  always #20 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  logic [CHAINS-1:0] pattern [CYCLES];
  logic [31:0] state = 32'h1;
  int errors = 0;

  initial begin
    {resets}
    scan_en = 1'b1;
    scan_mode = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = {{state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]}};
        pattern[cycle][chain] = state[0];
      end
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain] && scan_out[chain] !== pattern[cycle + 1 - LENGTH[chain]][chain]) begin
          if (errors < 20)
            $display("chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle + 1, scan_out[chain],
                     pattern[cycle + 1 - LENGTH[chain]][chain]);
          errors++;
        end
      end
    end

    if (errors == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, CYCLES);
    else
      $error("SCAN SHIFT FAIL: %0d wrong bits", errors);
    $finish;
  end
endmodule
"""


def chain_lengths(report):
    lengths = {}
    for line in Path(report).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 3:
            lengths[int(fields[0])] = int(fields[2])
    return [lengths[index] for index in sorted(lengths)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="placed or final netlist (default: the final one)")
    parser.add_argument("--chains", default=str(FLOW / "reports/ihp-sg13g2/noise_mitigation/base/scan_chains.txt"),
                        help="chain report of the stitch step")
    parser.add_argument("--top", default="noise_mitigation")
    parser.add_argument("--work", default=str(gate_sim.PROJECT / "build/scan_shift"))
    parser.add_argument("--extra", type=int, default=100, help="shifts beyond the longest chain")
    arguments = parser.parse_args()

    netlist = arguments.netlist or str(FINAL_NETLIST)
    if not Path(netlist).exists():
        sys.exit(f"no netlist {netlist}")
    lengths = chain_lengths(arguments.chains)
    ports = gate_sim.top_ports(netlist, arguments.top)
    if ports.get("scan_in", (None, 0))[1] != len(lengths) or ports.get("scan_out", (None, 0))[1] != len(lengths):
        sys.exit(f"{netlist}: scan_in and scan_out must have {len(lengths)} bits")

    resets = " ".join(f"{name} = 1'b1;" for name in ("rst_n", "ring_rst_n") if name in ports)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "scan_shift_tb.sv"
    bench.write_text(BENCH.format(
        chains=len(lengths),
        lengths=", ".join(str(length) for length in lengths),
        cycles=max(lengths) + arguments.extra,
        declarations=gate_sim.port_declarations(ports),
        instance=gate_sim.instance(arguments.top, ports),
        resets=resets,
    ))

    print(f"netlist {netlist}")
    print("chain lengths " + " ".join(str(length) for length in lengths))
    status = gate_sim.simulate(work, netlist, bench, "scan_shift_tb")
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
