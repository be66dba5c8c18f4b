#!/usr/bin/env python3
"""Writes a Liberty timing view of the block from the port figures that scripts/measure_port_timing.tcl
measured on the routed block at one corner."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# nominal conditions and thresholds, taken over from the cells' library
HEADER_ATTRIBUTES = [
    "nom_process", "nom_temperature", "nom_voltage",
    "input_threshold_pct_rise", "input_threshold_pct_fall",
    "output_threshold_pct_rise", "output_threshold_pct_fall",
    "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall",
    "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall",
    "slew_derate_from_library",
]


def read_tables(path):
    figures = {"clocks": defaultdict(dict), "inputs": defaultdict(dict), "outputs": defaultdict(dict),
               "capacitance": {}, "unbudgeted": {}, "corner": None}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "corner" and len(words) == 2:
            figures["corner"] = words[1]
        elif kind == "port" and len(words) == 3:
            figures["unbudgeted"][words[1]] = words[2]
        elif kind == "capacitance" and len(words) == 3:
            figures["capacitance"][words[1]] = float(words[2])
        elif kind == "clock" and len(words) == 10:
            figures["clocks"][words[1]][float(words[3])] = (float(words[5]), float(words[7]))
        elif kind == "input" and len(words) == 16:
            entry = figures["inputs"][words[1]]
            entry["clock"] = words[2]
            entry[float(words[4]), words[6]] = {
                ("slew", "rise"): float(words[8]), ("slew", "fall"): float(words[9]),
                ("setup", "rise"): float(words[11]), ("setup", "fall"): float(words[12]),
                ("hold", "rise"): float(words[14]), ("hold", "fall"): float(words[15])}
        elif kind == "output" and len(words) == 19:
            entry = figures["outputs"][words[1]]
            entry["clock"] = words[2]
            entry[float(words[4]), float(words[6])] = {
                ("late", "rise"): float(words[8]), ("late", "fall"): float(words[9]),
                ("early", "rise"): float(words[11]), ("early", "fall"): float(words[12]),
                ("late slew", "rise"): float(words[14]), ("late slew", "fall"): float(words[15]),
                ("early slew", "rise"): float(words[17]), ("early slew", "fall"): float(words[18])}
        else:
            raise ValueError(f"{path}:{number}: cannot read {line!r}")
    return figures


def axes(figures):
    clock_slews = sorted({slew for table in figures["clocks"].values() for slew in table})
    drivers = sorted({key[1] for entry in figures["inputs"].values() for key in entry if key != "clock"})
    loads = sorted({key[1] for entry in figures["outputs"].values() for key in entry if key != "clock"})
    return clock_slews, drivers, loads


def input_slews(name, entry, clock_slews, drivers, edge):
    """The drivers in order of the slew that they give at the port, and those slews."""
    slews = {driver: entry[clock_slews[0], driver]["slew", edge] for driver in drivers}
    ordered = []

    # the strongest drivers can give a short net the same slew, and a
    # table's index must rise, so only the first of them is kept
    for driver in sorted(drivers, key=slews.get):
        if ordered and slews[driver] <= slews[ordered[-1]]:
            continue
        ordered.append(driver)
    if len(ordered) < 2:
        raise SystemExit(f"input {name}: fewer than two distinct {edge} slews from {drivers}")
    return ordered, [slews[driver] for driver in ordered]


class Templates:
    """One lookup table template for each set of axes."""

    def __init__(self):
        self.known = {}

    def name(self, prefix, variables, indexes):
        key = (prefix, tuple(variables), tuple(tuple(index) for index in indexes))
        if key not in self.known:
            self.known[key] = f"{prefix}_{sum(1 for known in self.known if known[0] == prefix) + 1}"
        return self.known[key]

    def lines(self):
        lines = []
        for (prefix, variables, indexes), name in self.known.items():
            lines.append(f"  lu_table_template ({name}) {{")
            lines += [f"    variable_{n + 1} : {variable};" for n, variable in enumerate(variables)]
            lines += [f"    index_{n + 1} ({index(values)});" for n, values in enumerate(indexes)]
            lines.append("  }")
        return lines


def header_values(cells_library):
    text = Path(cells_library).read_text()
    values = {}
    for name in HEADER_ATTRIBUTES:
        match = re.search(rf"^\s*{name}\s*:\s*([^;]+);", text, re.M)
        if not match:
            raise ValueError(f"{cells_library} has no {name}")
        values[name] = match[1].strip()
    return values


def outline_area(lef):
    """Area of the L, from the abstract's OVERLAP rectangles."""
    area = 0.0
    layer = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "OVERLAP":
            left, bottom, right, top = (float(value) for value in words[1:5])
            area += (right - left) * (top - bottom)
        elif words[:1] in (["PIN"], ["END"]):
            layer = None
    if not area:
        raise ValueError(f"{lef} has no OVERLAP rectangle")
    return area


def index(values):
    return '"' + ", ".join(f"{value:g}" for value in values) + '"'


def table(kind, template, rows, indent):
    pad = " " * indent
    lines = [f"{pad}{kind} ({template}) {{"]
    body = [f'{pad}    "' + ", ".join(f"{value:.5f}" for value in row) + '"' for row in rows]
    lines.append(f"{pad}  values ( \\")
    lines.append(", \\\n".join(body) + " );")
    lines.append(f"{pad}}}")
    return lines


def pin_lines(name, figures, templates, clock_slews, drivers, loads, indent):
    pad = " " * indent
    lines = [f'{pad}pin ("{name}") {{']
    inner = indent + 2
    pad_inner = " " * inner
    if name in figures["clocks"]:
        lines += [f"{pad_inner}direction : input;", f"{pad_inner}clock : true;",
                  f"{pad_inner}capacitance : {figures['capacitance'][name]:.5f};",
                  f"{pad_inner}max_transition : {clock_slews[-1]:g};"]
        for side, column in (("min", 0), ("max", 1)):
            latency = figures["clocks"][name]
            lines += [f"{pad_inner}timing () {{", f"{pad_inner}  timing_sense : positive_unate;",
                      f"{pad_inner}  timing_type : {side}_clock_tree_path;"]
            template = templates.name("latency", ["input_net_transition"], [clock_slews])
            lines += table("cell_rise", template, [[latency[slew][column] for slew in clock_slews]], inner + 2)
            lines.append(f"{pad_inner}}}")
    elif name in figures["inputs"]:
        entry = figures["inputs"][name]
        order = {edge: input_slews(name, entry, clock_slews, drivers, edge) for edge in ("rise", "fall")}
        largest = max(slews[-1] for _, slews in order.values())
        lines += [f"{pad_inner}direction : input;",
                  f"{pad_inner}capacitance : {figures['capacitance'][name]:.5f};",
                  f"{pad_inner}max_transition : {largest:.5f};"]
        for check in ("setup", "hold"):
            lines += [f"{pad_inner}timing () {{", f'{pad_inner}  related_pin : "{entry["clock"]}";',
                      f"{pad_inner}  timing_type : {check}_rising;"]
            for edge in ("rise", "fall"):
                ordered, slews = order[edge]
                template = templates.name("constraint", ["related_pin_transition", "constrained_pin_transition"],
                                          [clock_slews, slews])
                rows = [[entry[clock_slew, driver][check, edge] for driver in ordered] for clock_slew in clock_slews]
                lines += table(f"{edge}_constraint", template, rows, inner + 2)
            lines.append(f"{pad_inner}}}")
    elif name in figures["outputs"]:
        entry = figures["outputs"][name]
        lines += [f"{pad_inner}direction : output;", f"{pad_inner}max_capacitance : {loads[-1]:g};"]
        for side in ("late", "early"):
            lines += [f"{pad_inner}timing () {{", f'{pad_inner}  related_pin : "{entry["clock"]}";',
                      f"{pad_inner}  timing_type : rising_edge;"]
            if side == "early":
                lines.append(f"{pad_inner}  sdf_cond : \"1'b1\";")
            for edge in ("rise", "fall"):
                for kind, figure in ((f"cell_{edge}", side), (f"{edge}_transition", f"{side} slew")):
                    rows = [[entry[clock_slew, load][figure, edge] for load in loads] for clock_slew in clock_slews]
                    template = templates.name("delay", ["input_net_transition", "total_output_net_capacitance"],
                                              [clock_slews, loads])
                    lines += table(kind, template, rows, inner + 2)
            lines.append(f"{pad_inner}}}")
    else:
        direction = figures["unbudgeted"][name]
        lines.append(f"{pad_inner}direction : {direction};")
        if direction == "input":
            lines.append(f"{pad_inner}capacitance : {figures['capacitance'][name]:.5f};")
    lines.append(f"{pad}}}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", type=Path)
    parser.add_argument("--library-name", required=True)
    parser.add_argument("--cells-library", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    figures = read_tables(args.tables)
    clock_slews, drivers, loads = axes(figures)
    if not (figures["clocks"] and figures["inputs"] and figures["outputs"]):
        raise SystemExit(f"{args.tables}: no clock, input or output figures")
    header = header_values(args.cells_library)
    templates = Templates()

    names = set(figures["clocks"]) | set(figures["inputs"]) | set(figures["outputs"]) | set(figures["unbudgeted"])
    scalars = sorted(name for name in names if "[" not in name)
    buses = defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses[match[1]].append(int(match[2]))
        elif "[" in name:
            raise SystemExit(f"cannot place port {name} in a bus")

    lines = [
        f"library ({args.library_name}) {{",
        f'  comment : "written by scripts/write_liberty.py from the routed block at the {figures["corner"]} corner";',
        "  /* The early clock-to-output arcs are the timing groups with an sdf_cond. */",
        "  delay_model : table_lookup;",
        "  time_unit : \"1ns\";",
        "  voltage_unit : \"1V\";",
        "  current_unit : \"1uA\";",
        "  pulling_resistance_unit : \"1kohm\";",
        "  leakage_power_unit : \"1pW\";",
        "  capacitive_load_unit (1, pf);",
        "",
    ]
    lines += [f"  {name} : {value};" for name, value in header.items()]
    lines += [
        f'  voltage_map ("VDD", {header["nom_voltage"]});',
        '  voltage_map ("VSS", 0);',
        "",
    ]
    templates_at = len(lines)
    for bus, bits in sorted(buses.items()):
        lines += [f"  type ({bus}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {len(bits)};", f"    bit_from : {max(bits)};", f"    bit_to : {min(bits)};",
                  "    downto : true;", "  }"]
        if sorted(bits) != list(range(min(bits), max(bits) + 1)):
            raise SystemExit(f"bus {bus} has gaps: {sorted(bits)}")

    lines += [
        "",
        "  cell (noise_mitigation) {",
        f"    area : {outline_area(args.lef):.3f};",
        "    is_macro_cell : true;",
        '    pg_pin ("VDD") {', "      pg_type : primary_power;", '      voltage_name : "VDD";', "    }",
        '    pg_pin ("VSS") {', "      pg_type : primary_ground;", '      voltage_name : "VSS";', "    }",
    ]
    for name in scalars:
        lines += pin_lines(name, figures, templates, clock_slews, drivers, loads, 4)
    for bus, bits in sorted(buses.items()):
        members = [f"{bus}[{bit}]" for bit in sorted(bits, reverse=True)]
        kinds = {"input" if member in figures["inputs"] or figures["unbudgeted"].get(member) == "input"
                 else "output" for member in members}
        if len(kinds) != 1:
            raise SystemExit(f"bus {bus} mixes directions")
        lines += [f'    bus ("{bus}") {{', f"      bus_type : {bus};", f"      direction : {kinds.pop()};"]
        for member in members:
            lines += pin_lines(member, figures, templates, clock_slews, drivers, loads, 6)
        lines.append("    }")
    lines += ["  }", "}"]
    lines[templates_at:templates_at] = templates.lines()
    args.output.write_text("\n".join(lines) + "\n")
    print(f"{args.output}: {len(figures['inputs'])} inputs, {len(figures['outputs'])} outputs, "
          f"{len(figures['unbudgeted'])} ports without arcs, {len(clock_slews)} clock slews, "
          f"{len(drivers)} input drivers, {len(loads)} loads, {len(templates.known)} table templates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
