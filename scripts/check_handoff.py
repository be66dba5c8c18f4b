#!/usr/bin/env python3
"""Holds the hand-off views to the routed block: the L and the pins in the GDS and the abstract, the timing views
against the block's own timing at each corner, and the constraints read alone by the timer."""
import argparse
import fnmatch
import filecmp
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

CORNERS = ["slow", "fast"]
MODES = ["func", "shift", "capture"]
VIEWS = [
    "noise_mitigation.gds",
    "noise_mitigation.lef",
    "noise_mitigation.v",
    "noise_mitigation_pg.v",
] + [f"noise_mitigation_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")] + [
    f"noise_mitigation_{mode}.sdc" for mode in MODES
]
COPIED = ["doc", "model"]

# the FFT notch is the northeast 40% of the width by 50% of the height
NOTCH_WIDTH = 0.4
NOTCH_HEIGHT = 0.5

# the block's cells and wires keep this far from the die and notch edges
# (specification, Floorplan), and the layers that the requirements give it
MARGIN_X = 10.08
MARGIN_Y = 7.56
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# Pins stand on the track just inside the outline, up to one track pitch
# (0.42 um on Metal2) from the edge.
EDGE_TOLERANCE = 0.5

SIDES = [
    ("afe_*", "west"), ("mains_zc", "west"), ("clk", "west"), ("rst_n", "west"),
    ("cln_*", "notch vertical"),
    ("tone_*", "notch horizontal"),
    ("*", "south"),
]

# pins by edge, as the integration notes list them
EDGES = {
    "west": ("Metal3", 28),
    "notch vertical": ("Metal3", 33),
    "notch horizontal": ("Metal2", 34),
    "south": ("Metal2", 133),
}

# GDS layer numbers of the kit; pins are drawn on datatype 2 and named on 25
GDS_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}
PIN_DATATYPE = 2
LABEL_DATATYPE = 25
BOUNDARY = (189, 4)

# Both sides of the timing comparison come from the same timer, layout and
# parasitics. What separates them is the table interpolation at the port's
# slew and the clock pin's driver, taken out on the block's side, which came
# to at most 12 ps on this block; 20 ps keeps a margin over that and stays
# below any error that the chip's timing would notice.
TOLERANCE_NS = 0.020

# Ports whose arcs come from a path delay bound, not from a budget against
# a clock, have no budget to compare: the asynchronous inputs and scan.
UNBUDGETED = ["mains_zc", "rst_n", "ring_rst_n", "scan_in*", "scan_out*", "scan_en", "scan_mode"]


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obstruction = False
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "OBS":
            pin = None
            in_obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obstruction:
                obstructions.setdefault(layer, []).append(rect)
            elif pin:
                pins[pin].append((layer, rect))
    return size, pins, obstructions


def uncovered(rects, box, step=5.0):
    """The first point of a grid over box that no rectangle holds, or None."""
    left, bottom, right, top = box
    near = [r for r in rects if r[0] < right and r[2] > left and r[1] < top and r[3] > bottom]
    near.sort(key=lambda r: (r[2] - r[0]) * (r[3] - r[1]), reverse=True)
    y = bottom + step / 2
    while y < top:
        x = left + step / 2
        while x < right:
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in near):
                return (round(x, 2), round(y, 2))
            x += step
        y += step
    return None


def side_of(rect, width, height, notch_x, notch_y):
    left, bottom, right, top = rect
    if left <= EDGE_TOLERANCE:
        return "west"
    if bottom <= EDGE_TOLERANCE:
        return "south"
    if abs(right - notch_x) <= EDGE_TOLERANCE and bottom >= notch_y - EDGE_TOLERANCE:
        return "notch vertical"
    if abs(top - notch_y) <= EDGE_TOLERANCE and left >= notch_x - EDGE_TOLERANCE:
        return "notch horizontal"
    if top >= height - EDGE_TOLERANCE:
        return "north"
    if right >= width - EDGE_TOLERANCE:
        return "east"
    return "inside"


def check_pins(view, pins, width, height, notch_x, notch_y, failures):
    """pins: {name: (layer, rect)} of the signal pins."""
    sides = Counter()
    for pin, (layer, rect) in sorted(pins.items()):
        expected = next(side for pattern, side in SIDES if fnmatch.fnmatch(pin, pattern))
        side = side_of(rect, width, height, notch_x, notch_y)
        sides[side, layer] += 1
        if side != expected:
            failures.append(f"{view}: pin {pin} on {side}, planned {expected}")
        elif layer != EDGES[side][0]:
            failures.append(f"{view}: pin {pin} on {layer}, planned {EDGES[side][0]}")
    for (side, layer), count in sorted(sides.items()):
        print(f"{view}: {count:4d} pins on the {side} edge, {layer}")
    for side, (layer, count) in EDGES.items():
        if sides[side, layer] != count:
            failures.append(f"{view}: {sides[side, layer]} pins on the {side} edge on {layer}, planned {count}")


def check_lef(folder, failures):
    (width, height), pins, obstructions = read_lef(folder / "noise_mitigation.lef")
    notch_x = (1.0 - NOTCH_WIDTH) * width
    notch_y = (1.0 - NOTCH_HEIGHT) * height
    print(f"outline {width:g} x {height:g} um, notch x >= {notch_x:g}, y >= {notch_y:g}")
    inside = [
        (layer, rect) for layer, rects in obstructions.items() if layer != "OVERLAP" for rect in rects
        if rect[2] > notch_x + EDGE_TOLERANCE and rect[3] > notch_y + EDGE_TOLERANCE
    ]
    for layer, rect in inside[:5]:
        failures.append(f"obstruction on {layer} in the notch at {rect}")
    print(f"{len(inside)} obstructions in the notch, on layers "
          + ", ".join(sorted(layer for layer in obstructions if layer != "OVERLAP")))
    overlap = sorted(obstructions.get("OVERLAP", []))
    expected_l = sorted([(0.0, 0.0, notch_x, height), (notch_x, 0.0, width, notch_y)])
    if len(overlap) != 2 or any(abs(a - b) > 0.01 for got, want in zip(overlap, expected_l) for a, b in zip(got, want)):
        failures.append(f"OVERLAP is {overlap}, not the L {expected_l}")
    else:
        print("OVERLAP gives the L")

    interior = [
        (MARGIN_X, MARGIN_Y, notch_x - MARGIN_X, height - MARGIN_Y),
        (notch_x - MARGIN_X, MARGIN_Y, width - MARGIN_X, notch_y - MARGIN_Y),
    ]
    for layer in BLOCK_LAYERS:
        holes = [point for box in interior for point in [uncovered(obstructions.get(layer, []), box)] if point]
        if holes:
            failures.append(f"{layer} not obstructed over the L inside the margin, first at {holes[0]}")
        else:
            print(f"{layer} obstructed over the L inside the margin")

    signals = {pin: shapes[0] for pin, shapes in pins.items() if pin not in ("VDD", "VSS")}
    check_pins("LEF", signals, width, height, notch_x, notch_y, failures)
    for supply in ("VDD", "VSS"):
        layers = Counter(layer for layer, _ in pins.get(supply, []))
        print(f"{supply}: " + ", ".join(f"{count} {layer} shapes" for layer, count in layers.items()))
        if not layers:
            failures.append(f"no {supply} pin")
    return width, height


def top_counts(layout):
    top = layout.top_cell()
    counts = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[info.layer, info.datatype] = top.shapes(index).size()
    return counts, layout.cells()


def check_gds(folder, flow_gds, width, height, failures):
    layout = db.Layout()
    layout.read(str(folder / "noise_mitigation.gds"))
    top = layout.top_cell()
    dbu = layout.dbu
    notch_x = (1.0 - NOTCH_WIDTH) * width
    notch_y = (1.0 - NOTCH_HEIGHT) * height

    # boundary
    outline = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    expected = db.Polygon([db.Point(round(x / dbu), round(y / dbu)) for x, y in outline])
    boundary = list(top.shapes(layout.layer(*BOUNDARY)).each())
    if len(boundary) != 1 or boundary[0].polygon != expected:
        drawn = "; ".join(str(shape.polygon) for shape in boundary) or "nothing"
        failures.append(f"GDS boundary {BOUNDARY[0]}/{BOUNDARY[1]} is {drawn}, not the L {expected}")
    else:
        print(f"GDS boundary {BOUNDARY[0]}/{BOUNDARY[1]} is the L")

    # nothing in the notch, on any layer and at any depth
    notch = db.Box(round(notch_x / dbu), round(notch_y / dbu), round(width / dbu), round(height / dbu))
    found = Counter()
    for index in layout.layer_indexes():
        shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, notch, True)) & db.Region(notch)
        if not shapes.is_empty():
            info = layout.get_info(index)
            found[info.layer, info.datatype] = shapes.count()
            failures.append(f"GDS shape on {info.layer}/{info.datatype} in the notch at {shapes.bbox()}")
    if not found:
        print("GDS has no shape in the notch")

    # pins, by the label inside each pin shape
    pins = {}
    for number, name in GDS_LAYERS.items():
        boxes = [shape.bbox() for shape in top.shapes(layout.layer(number, PIN_DATATYPE)).each()]
        for label in top.shapes(layout.layer(number, LABEL_DATATYPE)).each():
            if not label.is_text() or label.text_string in ("VDD", "VSS"):
                continue
            point = label.text_pos
            box = next((box for box in boxes if box.contains(point)), None)
            if box is None:
                failures.append(f"GDS label {label.text_string} on {name} lies on no pin shape")
                continue
            pins[label.text_string] = (name, (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    check_pins("GDS", pins, width, height, notch_x, notch_y, failures)

    # everything but the boundary as the flow wrote it
    flow = db.Layout()
    flow.read(str(flow_gds))
    (built, built_cells), (written, written_cells) = top_counts(layout), top_counts(flow)
    built[BOUNDARY] = written[BOUNDARY] = 0
    changed = sorted(key for key in set(built) | set(written) if built[key] != written[key])
    if changed or built_cells != written_cells:
        failures.append(f"GDS differs from the flow's beyond the boundary: layers {changed}, "
                        f"{built_cells} cells against {written_cells}")
    else:
        print(f"GDS as the flow wrote it but for the boundary: {built_cells} cells")


def parse_liberty(path):
    """Groups as (kind, argument, attributes, children); attribute values are strings."""
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^()]*)\)\s*;|$)')
    root = ("", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f"{path}: cannot read at character {position}: {text[position:position + 60]!r}")
        position = match.end()
        if match[1]:
            group = (match[1], match[2].strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match[3]:
            stack.pop()
        elif match[4]:
            stack[-1][2][match[4]] = match[5].strip().strip('"')
        elif match[6]:
            stack[-1][2][match[6]] = match[7].strip()
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root[3][0]


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


def interpolate(axis, values, at):
    """Linear in each variable, extrapolated beyond the table as a timer does."""
    if len(axis) == 1:
        return values[0]
    upper = next((index for index, point in enumerate(axis) if point >= at), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    share = (at - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


class Table:
    def __init__(self, group, templates):
        kind, template, attributes, _ = group
        self.variables, axes = templates.get(template, ([], []))
        axes = [numbers(attributes[f"index_{n + 1}"]) if f"index_{n + 1}" in attributes else axis
                for n, axis in enumerate(axes)]
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', attributes["values"])]
        self.axes, self.rows = axes, rows

    def at(self, **point):
        if not self.axes:
            return self.rows[0][0]
        first = point[self.variables[0]]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.rows[0], first)
        column = [interpolate(self.axes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.axes[0], column, first)


def read_model(path):
    library = parse_liberty(path)
    templates = {}
    for kind, name, attributes, _ in library[3]:
        if kind == "lu_table_template":
            count = sum(1 for key in attributes if key.startswith("variable_"))
            templates[name] = ([attributes[f"variable_{n + 1}"] for n in range(count)],
                               [numbers(attributes[f"index_{n + 1}"]) for n in range(count)])
    cell = next(group for group in library[3] if group[0] == "cell")
    pins = {}

    def collect(group):
        for child in group[3]:
            if child[0] == "pin":
                pins[child[1]] = child
            elif child[0] == "bus":
                collect(child)

    collect(cell)
    arcs = {}
    capacitance = {name: float(pin[2].get("capacitance", 0.0)) for name, pin in pins.items()}
    for name, pin in pins.items():
        for timing in (child for child in pin[3] if child[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            side = "early" if "sdf_cond" in timing[2] else "late"
            tables = {child[0]: Table(child, templates) for child in timing[3] if child[3] == [] and "values" in child[2]}
            arcs[name, timing[2].get("related_pin", name), kind, side] = tables
    return arcs, capacitance


def read_block_timing(path):
    clocks, inputs, outputs = {}, {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "clock" and len(words) == 13:
            clocks[words[1]] = {"slew": float(words[4]), "min": float(words[6]), "max": float(words[8])}
        elif words[0] == "input" and len(words) == 11:
            inputs[words[1]] = {"clock": words[3], "setup": float(words[5]), "hold": float(words[7]),
                                "rise": float(words[9]), "fall": float(words[10])}
        elif words[0] == "output" and len(words) == 8:
            outputs[words[1]] = {"clock": words[3], "max": float(words[5]), "min": float(words[7])}
    return clocks, inputs, outputs


def check_models(folder, timing, failures):
    loads = {}
    for line in (folder / "noise_mitigation_func.sdc").read_text().splitlines():
        match = re.match(r"set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]", line)
        if match:
            loads[match[2]] = float(match[1])
    for corner in CORNERS:
        view = f"noise_mitigation_{corner}.lib"
        report = timing / f"port_timing_{corner}.log"
        try:
            arcs, capacitance = read_model(folder / view)
        except (OSError, ValueError, KeyError, StopIteration) as error:
            failures.append(f"{view} cannot be read: {error}")
            continue
        clocks, inputs, outputs = read_block_timing(report) if report.exists() else ({}, {}, {})
        if set(clocks) != {"clk", "ring_clk"} or not inputs or not outputs:
            failures.append(f"{report} lacks the block's clock or port figures")
            continue

        # worst error of each kind of figure: (error, port, model, block), and the count over the tolerance
        worst = {}
        over = Counter()

        def compare(kind, port, model, block):
            error = abs(model - block)
            if error > worst.get(kind, (-1.0,))[0]:
                worst[kind] = (error, port, model, block)
            if error > TOLERANCE_NS:
                over[kind] += 1

        for clock, figures in clocks.items():
            slew = {"input_net_transition": figures["slew"]}
            for side in ("min", "max"):
                tables = arcs.get((clock, clock, f"{side}_clock_tree_path", "late"))
                if not tables:
                    failures.append(f"{view}: no {side}_clock_tree_path on {clock}")
                    continue
                compare(f"clock latency {side}", clock, tables["cell_rise"].at(**slew), figures[side])

        for port, figures in sorted(inputs.items()):
            if any(fnmatch.fnmatch(port, pattern) for pattern in UNBUDGETED):
                continue
            clock = figures["clock"]
            for check in ("setup", "hold"):
                tables = arcs.get((port, clock, f"{check}_rising", "late"))
                if not tables:
                    failures.append(f"{view}: no {check} arc on {port} to {clock}")
                    continue
                # each edge's table at that edge's slew, as a timer reads it
                model = max(tables[f"{edge}_constraint"].at(related_pin_transition=clocks[clock]["slew"],
                                                            constrained_pin_transition=figures[edge])
                            for edge in ("rise", "fall"))
                compare(check, port, model, figures[check])

        for port, figures in sorted(outputs.items()):
            if any(fnmatch.fnmatch(port, pattern) for pattern in UNBUDGETED):
                continue
            clock = figures["clock"]
            load = loads.get(port, 0.0) + capacitance.get(port, 0.0)
            point = {"input_net_transition": clocks[clock]["slew"], "total_output_net_capacitance": load}
            for side, pick, bound in (("late", max, "max"), ("early", min, "min")):
                tables = arcs.get((port, clock, "rising_edge", side))
                if not tables:
                    failures.append(f"{view}: no {side} clock-to-output arc on {port} from {clock}")
                    continue
                model = pick(tables[kind].at(**point) for kind in ("cell_rise", "cell_fall"))
                compare(f"clock to output {bound}", port, model, figures[bound])

        for kind, (error, port, model, block) in worst.items():
            line = (f"{view}: {kind}, worst {port}, model {model:.3f} ns, block {block:.3f} ns, "
                    f"off by {error * 1000:.1f} ps")
            if over[kind]:
                failures.append(f"{line}; {over[kind]} figures over the tolerance of {TOLERANCE_NS * 1000:.0f} ps")
            else:
                print(line)


def check_constraints(folder, sta, libraries, work, failures):
    work.mkdir(parents=True, exist_ok=True)
    for mode in MODES:
        sdc = folder / f"noise_mitigation_{mode}.sdc"
        constants = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{?([^}\]]+?)\}?\]", sdc.read_text(), re.M))
        for corner in CORNERS:
            script = work / f"read_{mode}_{corner}.tcl"
            lines = [f"read_liberty {library}" for library in libraries[corner]]
            lines += [
                f"read_verilog {folder / 'noise_mitigation.v'}",
                "link_design noise_mitigation",
                "puts {handoff: read_sdc begins}",
                f"read_sdc {sdc}",
                "puts {handoff: read_sdc ends}",
                "set clock_ports {}",
                "foreach clock [all_clocks] { foreach source [get_property $clock sources] "
                "{ lappend clock_ports [get_full_name $source] } }",
                "foreach port [get_ports *] {",
                "  set name [get_full_name $port]",
                "  if {$name in $clock_ports} continue",
                "  if {[get_property $port direction] eq \"input\"} {",
                "    set paths [find_timing_paths -from $port -path_delay max]",
                "  } else {",
                "    set paths [find_timing_paths -to $port -path_delay max]",
                "  }",
                "  puts \"handoff: port $name [llength $paths]\"",
                "}",
                "puts {handoff: ports done}",
            ]
            script.write_text("\n".join(lines) + "\n")
            run = subprocess.run(sta + ["-exit", str(script)], capture_output=True, text=True, timeout=300)
            output = run.stdout + run.stderr
            (work / f"read_{mode}_{corner}.log").write_text(output)
            where = f"{sdc.name} at the {corner} corner"
            if "handoff: read_sdc begins" not in output:
                failures.append(f"{where}: the timer stopped before read_sdc (exit {run.returncode}), see {work}")
                continue
            reading = output.split("handoff: read_sdc begins", 1)[1].split("handoff: read_sdc ends", 1)[0]
            complaints = [line.strip() for line in reading.splitlines() if re.search(r"warning|error", line, re.I)]
            for line in complaints[:5]:
                failures.append(f"{where}: read_sdc says {line}")
            if run.returncode or "handoff: ports done" not in output:
                failures.append(f"{where}: the timer stopped (exit {run.returncode}), see {work}")
                continue
            ports = re.findall(r"^handoff: port (\S+) (\d+)$", output, re.M)
            loose = [name for name, count in ports if count == "0" and name not in constants]
            for name in loose[:5]:
                failures.append(f"{where}: unconstrained port {name}")
            if len(loose) > 5:
                failures.append(f"{where}: {len(loose)} unconstrained ports in all")
            if not complaints and not loose:
                print(f"{where}: read alone, no warning, {len(ports)} ports constrained "
                      f"({len(constants & {name for name, _ in ports})} by case analysis)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--parts", nargs="+", choices=["layout", "timing", "constraints"], required=True)
    parser.add_argument("--flow-gds", type=Path, required=True)
    parser.add_argument("--timing", type=Path, required=True, help="folder of the block's port timing reports")
    parser.add_argument("--sta", nargs=1, required=True, help="the timer, run as STA -exit SCRIPT")
    parser.add_argument("--libs", nargs="+", action="append", required=True, metavar=("CORNER", "LIB"))
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--sources", type=Path, default=Path("."),
                        help="patched copy of the sources whose doc/ and model/ files replace the project's")
    args = parser.parse_args()
    folder = args.folder
    libraries = {entry[0]: entry[1:] for entry in args.libs}

    failures = []
    for name in VIEWS:
        path = folder / name
        size = path.stat().st_size if path.exists() else 0
        print(f"{name:30s} {size:>12,d} bytes")
        if not size:
            failures.append(f"{name} missing or empty")
    for name in COPIED:
        match, patched = 0, 0
        for path in sorted(p for p in Path(name).rglob("*") if p.is_file()):
            relative = path.relative_to(name)
            expected = args.sources / name / relative
            if not expected.is_file():
                expected = path
            view = folder / name / relative
            if view.is_file() and filecmp.cmp(expected, view, shallow=False):
                match += 1
                patched += expected != path
            else:
                failures.append(f"{name}/{relative} missing or not as in the project")
        print(f"{name}/: {match} files as in the project ({patched} of them from the patched copy)")
    if failures:
        for failure in failures:
            print(f"handoff: {failure}")
        return 1

    if "layout" in args.parts:
        width, height = check_lef(folder, failures)
        check_gds(folder, args.flow_gds, width, height, failures)
    if "timing" in args.parts:
        check_models(folder, args.timing, failures)
    if "constraints" in args.parts:
        check_constraints(folder, args.sta, libraries, args.work, failures)

    for failure in failures:
        print(f"handoff: {failure}")
    print(f"hand-off check ({', '.join(args.parts)}): {'FAIL' if failures else 'pass'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
