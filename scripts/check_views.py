#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Hand-off LEF and Liberty against the block
# ============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

EDGES = ("west", "east", "north", "south")
CORNERS = ("ss", "ff")
TOLERANCE_PS = 0.5
# Margins that doc/integration.rst asks for on paths from the block's outputs.
# The model's clock-to-output arcs lump the wire from the output buffer to
# the pin into a load (setup), and they are the only arcs, so the earliest
# arrival is the latest one (hold).
OUTPUT_MARGIN_PS = {"ss": {"setup": 8, "hold": 40}, "ff": {"setup": 8, "hold": 20}}
GENERATOR = "written by make views (flow/scripts/views.tcl) from run "


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    wanted = ["DIE_AREA", "PINS_LONG_LAYERS", "PINS_SHORT_LAYERS", "SUPPLY_PIN_LAYER"]
    wanted += ["PINS_" + edge.upper() for edge in EDGES]
    missing = [name for name in wanted if not settings.get(name)]
    if missing:
        raise Unreadable(f"{path}: no value for {', '.join(missing)}")
    return settings


def read_load(path):
    loads = re.findall(r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]", Path(path).read_text(), re.M)
    if len(loads) != 1:
        raise Unreadable(f"{path}: expected one set_load on all outputs, found {len(loads)}")
    return float(loads[0])


def read_lef(path):
    lines = Path(path).read_text().splitlines()
    size = None
    pins = {}
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and pin is None:
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
        elif keyword == "OBS":
            in_obstruction = True
        elif pin is not None:
            if keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif keyword == "USE":
                pins[pin]["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif keyword not in ("PORT", "END"):
                raise Unreadable(f"{path}:{number}: unexpected line in pin {pin}: {line.strip()}")
        elif keyword == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
    if size is None or not pins:
        raise Unreadable(f"{path}: no SIZE or no PIN")
    return size, pins


TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint",
          "rise_transition", "fall_transition")
PIN_ATTRIBUTES = ("direction", "capacitance", "clock", "related_pin", "timing_type", "timing_sense")


def read_liberty(path):
    pins = {}
    stack = []
    pin = arc = table = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("/*"):
            continue
        if text.endswith("{"):
            match = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed group: {text}")
            kind, name = match.groups()
            stack.append(kind)
            if kind == "pin":
                pin = pins.setdefault(name, {"arcs": []})
            elif kind == "timing" and pin is not None:
                arc = {}
                pin["arcs"].append(arc)
            elif kind in TABLES and arc is not None:
                table = arc.setdefault(kind, {"index": [], "values": []})
            continue
        if text == "}":
            if not stack:
                raise Unreadable(f"{path}:{number}: unbalanced brace")
            kind = stack.pop()
            if kind == "pin":
                pin = None
            elif kind == "timing":
                arc = None
            elif kind in TABLES:
                table = None
            continue
        if pin is None:
            continue
        match = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;$', text)
        if match and match.group(1) in PIN_ATTRIBUTES:
            key, value = match.groups()
            (arc if arc is not None and key in ("related_pin", "timing_type", "timing_sense") else pin)[key] = value
            continue
        match = re.match(r'^(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;$', text)
        if match and table is not None:
            key = "index" if match.group(1) == "index_1" else "values"
            table[key] = [float(value) for value in match.group(2).split(",")]
            continue
        raise Unreadable(f"{path}:{number}: unparsed line in a pin: {text}")
    if stack:
        raise Unreadable(f"{path}: {len(stack)} groups left open")
    return pins


def read_allow_entries(path, seen):
    # A configuration's include list names files from the project's root.
    if path in seen:
        return []
    seen.add(path)
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such configuration")
    configuration = tomllib.loads(Path(path).read_text())
    entries = list(configuration.get("allow", []))
    for included in configuration.get("include", []):
        entries += read_allow_entries(included, seen)
    return entries


def read_constant_outputs(path):
    names = {name for entry in read_allow_entries(path, set()) if entry.get("what") == "constant_output"
             for name in entry.get("names", [])}
    if not names:
        raise Unreadable(f"{path}: no constant_output entry, included files counted")
    return names


def read_arrivals(path):
    rows = {}
    for line in Path(path).read_text().splitlines()[1:]:
        words = line.split()
        if len(words) != 3:
            raise Unreadable(f"{path}: unparsed row: {line}")
        rows[words[0]] = (float(words[1]), float(words[2]))
    if not rows:
        raise Unreadable(f"{path}: no output rows")
    return rows


def read_port_timing(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 7 and words[1] in ("in", "out"):
            try:
                figures = [float(word) for word in words[3:]]
            except ValueError:
                raise Unreadable(f"{path}: unparsed row: {line}")
            rows[words[0]] = {"direction": words[1], "clock": words[2], "figures": figures}
    if not rows:
        raise Unreadable(f"{path}: no port rows")
    return rows


# ----------------------------------------------------------------------------
# Liberty figures
# ----------------------------------------------------------------------------

def at_load(table, load):
    index, values = table["index"], table["values"]
    if len(index) != len(values) or len(index) < 2:
        raise Unreadable("table with mismatched index and values")
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            break
    fraction = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def scalar(table):
    if table["index"] or len(table["values"]) != 1:
        raise Unreadable("constraint is not a scalar")
    return table["values"][0]


def model_figure(pin, direction, load):
    """Setup and hold of an input, or the latest and earliest delay of an
    output at the load, to which STA adds the pin's own capacitance."""
    arcs = pin["arcs"]
    clocks = {arc.get("related_pin") for arc in arcs}
    if direction == "in":
        setup = [scalar(arc[key]) for arc in arcs if arc.get("timing_type") == "setup_rising"
                 for key in ("rise_constraint", "fall_constraint")]
        hold = [scalar(arc[key]) for arc in arcs if arc.get("timing_type") == "hold_rising"
                for key in ("rise_constraint", "fall_constraint")]
        if not setup or not hold:
            raise Unreadable("no setup or hold arc")
        return clocks, max(setup), max(hold)
    total = load + float(pin.get("capacitance", "nan"))
    if total != total:
        raise Unreadable("output without a capacitance")
    delays = [at_load(arc[key], total) for arc in arcs if arc.get("timing_type") == "rising_edge"
              for key in ("cell_rise", "cell_fall")]
    if not delays:
        raise Unreadable("no clock-to-output arc")
    return clocks, max(delays), min(delays)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def edge_of(shape, width, height):
    low_x, low_y, high_x, high_y = shape
    close = lambda a, b: abs(a - b) < 0.001
    touching = [edge for edge, test in (("west", close(low_x, 0)), ("east", close(high_x, width)),
                                        ("north", close(high_y, height)), ("south", close(low_y, 0)))
                if test]
    return touching[0] if len(touching) == 1 else None


def check_header(path, failures):
    first = Path(path).read_text().splitlines()[0]
    if Path(path).name not in first or GENERATOR not in first or ", commit " not in first:
        failures.append(f"{path}: first line does not name the file, its generator, run and commit")
    else:
        print(f"header     {first}")


def check_lef(lef_path, settings, failures):
    (width, height), pins = read_lef(lef_path)
    die = [float(value) for value in settings["DIE_AREA"].split()]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    print(f"\nLEF size   {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")
    if abs(width - die_width) > 0.001 or abs(height - die_height) > 0.001:
        failures.append(f"LEF size {width} x {height} differs from the die {die_width} x {die_height}")

    patterns = {edge: settings["PINS_" + edge.upper()].split() for edge in EDGES}
    layers = {"west": settings["PINS_LONG_LAYERS"].split(), "east": settings["PINS_LONG_LAYERS"].split(),
              "north": settings["PINS_SHORT_LAYERS"].split(), "south": settings["PINS_SHORT_LAYERS"].split()}

    groups = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        planned = [(edge, pattern) for edge in EDGES for pattern in patterns[edge]
                   if fnmatch.fnmatchcase(name, pattern)]
        if len(pin["shapes"]) != 1:
            failures.append(f"pin {name}: {len(pin['shapes'])} shapes, expected one")
            continue
        layer, shape = pin["shapes"][0]
        edge = edge_of(shape, width, height)
        if not planned:
            failures.append(f"pin {name}: no PINS_* pattern names it")
            continue
        planned_edge, pattern = planned[0]
        if edge != planned_edge:
            where = f"on the {edge} edge" if edge else "on no edge"
            failures.append(f"pin {name}: {where}, planned {planned_edge}")
        if layer not in layers[planned_edge]:
            failures.append(f"pin {name}: on {layer}, the {planned_edge} edge uses {' '.join(layers[planned_edge])}")
        along = (shape[1] + shape[3]) / 2 if planned_edge in ("west", "east") else (shape[0] + shape[2]) / 2
        group = groups.setdefault((planned_edge, pattern), {"count": 0, "layers": {}, "along": []})
        group["count"] += 1
        group["layers"][layer] = group["layers"].get(layer, 0) + 1
        group["along"].append(along)

    print("\nSignal pins by edge and layer (position along the edge in um, from south or west)")
    print(f"{'edge':6} {'pattern':14} {'pins':>5}  {'layers':18} {'from':>8} {'to':>8}")
    for (edge, pattern), group in sorted(groups.items(), key=lambda item: (EDGES.index(item[0][0]), item[0][1])):
        layer_text = " ".join(f"{layer}:{count}" for layer, count in sorted(group["layers"].items()))
        print(f"{edge:6} {pattern:14} {group['count']:5d}  {layer_text:18} "
              f"{min(group['along']):8.3f} {max(group['along']):8.3f}")

    print("\nSupply pins")
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shape_layers = sorted({layer for layer, _ in pin["shapes"]})
        centres = sorted((shape[0] + shape[2]) / 2 for _, shape in pin["shapes"])
        print(f"{name:4} {pin['use']:7} {len(pin['shapes']):3d} shapes on {' '.join(shape_layers)}, "
              f"x {centres[0]:.2f} to {centres[-1]:.2f} um")
        if shape_layers != [settings["SUPPLY_PIN_LAYER"]]:
            failures.append(f"supply pin {name} on {' '.join(shape_layers)}, expected {settings['SUPPLY_PIN_LAYER']}")
    return pins


def check_liberty(corner, views, timing, lef_pins, load, constant, failures):
    library = read_liberty(views / f"yuv_sampler_{corner}.lib")
    rows = read_port_timing(timing / f"port_timing_{corner}.txt")
    arrivals = read_arrivals(timing / f"output_arrivals_{corner}.txt")

    if set(library) != set(lef_pins):
        only_lef = sorted(set(lef_pins) - set(library))[:3]
        only_lib = sorted(set(library) - set(lef_pins))[:3]
        failures.append(f"{corner}: Liberty and LEF pins differ (LEF only {only_lef}, Liberty only {only_lib})")

    print(f"\nLiberty {corner.upper()} against the flat block at {load:g} fF (ps): setup and hold of an input,"
          f" latest and earliest arrival of an output")
    print(f"{'port':20} {'dir':4} {'clock':9} {'model':>8} {'block':>8} {'diff':>7} "
          f"{'model':>8} {'block':>8} {'diff':>7} {'ocv max':>8} {'ocv min':>8}")
    for name, row in rows.items():
        if name not in library:
            failures.append(f"{corner}: port {name} is not in the Liberty model")
            continue
        try:
            clocks, model_max, model_min = model_figure(library[name], row["direction"], load)
        except Unreadable as error:
            failures.append(f"{corner}: port {name}: {error}")
            continue
        block_max, block_min, ocv_max, ocv_min = row["figures"]
        print(f"{name:20} {row['direction']:4} {row['clock']:9} {model_max:8.2f} {block_max:8.2f} "
              f"{model_max - block_max:7.2f} {model_min:8.2f} {block_min:8.2f} {model_min - block_min:7.2f} "
              f"{ocv_max:8.2f} {ocv_min:8.2f}")
        if clocks != {row["clock"]}:
            failures.append(f"{corner}: port {name} is related to {sorted(clocks)}, the block times it on {row['clock']}")
        if row["direction"] == "in":
            if abs(model_max - block_max) > TOLERANCE_PS or abs(model_min - block_min) > TOLERANCE_PS:
                failures.append(f"{corner}: input {name}: model setup/hold {model_max:.2f}/{model_min:.2f} ps,"
                                f" block {block_max:.2f}/{block_min:.2f} ps")

    # Every output: how much earlier the model delivers the latest arrival
    # (setup) and how much later the earliest (hold) than the block.
    late_gap = (float("-inf"), None)
    early_gap = (float("-inf"), None)
    without_arc = set()
    for name, (block_max, block_min) in arrivals.items():
        if name not in library:
            failures.append(f"{corner}: output {name} is not in the Liberty model")
            continue
        if not any(arc.get("timing_type") == "rising_edge" for arc in library[name]["arcs"]):
            without_arc.add(name)
            continue
        try:
            _, model_max, model_min = model_figure(library[name], "out", load)
        except Unreadable as error:
            failures.append(f"{corner}: output {name}: {error}")
            continue
        late_gap = max(late_gap, (block_max - model_max, name))
        early_gap = max(early_gap, (model_min - block_min, name))
    # Outputs held constant get no arc, and they must be the constant
    # outputs that the sign-off configuration allows.
    if without_arc != constant:
        unexpected = sorted(without_arc - constant)[:3]
        missing = sorted(constant - without_arc)[:3]
        failures.append(f"{corner}: outputs without an arc differ from the allowed constant outputs"
                        f" (unexpected {unexpected}, with an arc {missing})")
    timed = len(arrivals) - len(without_arc)
    print(f"\n{len(without_arc)} constant outputs have no arc, as signoff/yuv_sampler.toml allows")
    print(f"{timed} outputs: latest arrival up to {late_gap[0]:.2f} ps earlier in the model ({late_gap[1]}),"
          f" limit {OUTPUT_MARGIN_PS[corner]['setup']:g}")
    print(f"{timed} outputs: earliest arrival up to {early_gap[0]:.2f} ps later in the model ({early_gap[1]}),"
          f" limit {OUTPUT_MARGIN_PS[corner]['hold']:g}")
    if late_gap[0] > OUTPUT_MARGIN_PS[corner]["setup"]:
        failures.append(f"{corner}: model output delay {late_gap[0]:.2f} ps short of the block at {late_gap[1]}")
    if early_gap[0] > OUTPUT_MARGIN_PS[corner]["hold"]:
        failures.append(f"{corner}: model earliest output {early_gap[0]:.2f} ps late against the block at {early_gap[1]}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off LEF and Liberty against the block")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--timing", default="build/views/check")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--sdc", default="constraints/yuv_sampler_func.sdc")
    parser.add_argument("--signoff", default="signoff/yuv_sampler.toml")
    args = parser.parse_args()

    views = Path(args.views)
    failures = []
    try:
        settings = read_config(args.config)
        load = read_load(args.sdc)
        constant = read_constant_outputs(args.signoff)
        for name in ["yuv_sampler.lef"] + [f"yuv_sampler_{corner}.lib" for corner in CORNERS]:
            check_header(views / name, failures)
        lef_pins = check_lef(views / "yuv_sampler.lef", settings, failures)
        for corner in CORNERS:
            check_liberty(corner, views, Path(args.timing), lef_pins, load, constant, failures)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"check_views: FAIL cannot read the views: {error}")
        return 1

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"\ncheck_views: {'PASS' if not failures else 'FAIL'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
