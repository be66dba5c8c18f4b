"""Gate-level simulation of a netlist of the IHP SG13G2 cells."""

import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LIBERTY = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CLOCK_GATE_MODELS = PROJECT / "scripts/clock_gate_cells.v"

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def top_ports(netlist, top):
    """Ports of the top module as {name: (direction, width)}."""
    text = Path(netlist).read_text()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"{netlist}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, names in PORT.findall(body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def cell_models(work):
    """Verilog models of the kit's cells, made from Liberty by Yosys.

    The kit's own models update Q as a primitive, in the same step as the
    clock, so a flop behind a clock buffer sees its neighbour's new value.
    Models from Liberty update Q with nonblocking assignments instead.
    """
    models = work / "cells.v"
    if not models.exists():
        work.mkdir(parents=True, exist_ok=True)
        script = f"read_liberty -ignore_miss_func -ignore_miss_dir {CELL_LIBERTY}; write_verilog -noattr {models}"
        subprocess.run(["yosys", "-q", "-p", script], check=True)
    return models


def sram_models(netlist):
    text = Path(netlist).read_text()
    names = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M)))
    files = [SRAM_MODELS / f"{name}.v" for name in names]
    if files:
        files.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return files


def port_declarations(ports):
    """Testbench signals for every port, with the inputs at 0."""
    lines = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  logic {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name};")
    return "\n".join(lines)


def instance(top, ports):
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    return f"  {top} dut (\n{connections}\n  );"


def simulate(work, netlist, bench, bench_top, references=()):
    """Writes the file list and runs the simulator; returns its exit status.

    The simulator runs inside the work folder, so every path it is given
    is absolute. References are further netlists that the bench
    instantiates beside the one under test.
    """
    work = Path(work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    bench = Path(bench).resolve()
    netlists = [Path(path).resolve() for path in (netlist, *references)]
    macros = list(dict.fromkeys(model for path in netlists for model in sram_models(path)))
    files = [cell_models(work), CLOCK_GATE_MODELS, *macros, *netlists, bench]
    file_list = work / "files.f"
    file_list.write_text("+define+FUNCTIONAL\n" + "".join(f"{path}\n" for path in files))
    command = [str(PROJECT / "tools/simulate.sh"), str(file_list), bench_top]
    return subprocess.run(command, cwd=work).returncode
