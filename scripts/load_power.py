#!/usr/bin/env python3
# ============================================================================
# load_power.py
# Standard-cell power at idle, partial and full load
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"

LOADS = ["idle", "partial_load", "workload_full"]
FULL = "workload_full"
LIMITS_PCT = {"idle": 15.0, "partial_load": 40.0}
MACRO = "fakeregfile_128x64"
SDC = ROOT / "constraints" / "yuv_sampler_func.sdc"
SRAM_MODEL = "tb/models/fakeregfile_128x64.sv"
THREADS = 2

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Combinational cells come from the platform's RVT models, and the LVT and
# SLVT cells are thin wrappers around them.
COMBINATIONAL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
SEQUENTIAL_MODEL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"

# The platform's flops are UDPs that update in the active region, so the
# bench saw their new value on the same edge and failed at once. These
# bodies use nonblocking updates, as the platform's own dff.v does. Clock
# gates keep the platform's model, because an always_latch gate with tracing
# on stops Verilator 5.046 with an internal error in V3Localize.
SEQUENTIAL_BODIES = [
    (r"DFFHQNx\d", "always @(posedge CLK) QN <= ~D;"),
    (r"DFFHQx\d", "always @(posedge CLK) Q <= D;"),
    (r"DFFLQNx\d", "always @(negedge CLK) QN <= ~D;"),
    (r"DFFLQx\d", "always @(negedge CLK) Q <= D;"),
    (r"SDFHx\d", "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"SDFLx\d", "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"DFFASRHQNx\d",
     "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
     "    if (!SETN) QN <= 1'b0;\n"
     "    else if (!RESETN) QN <= 1'b1;\n"
     "    else QN <= ~D;"),
    (r"DHLx\d", "always_latch if (CLK) Q = D;"),
    (r"DLLx\d", "always_latch if (!CLK) Q = D;"),
]


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


# ----------------------------------------------------------------------------
# Tool runs
# ----------------------------------------------------------------------------

def run(command, log, timeout, cwd=ROOT, env=None):
    if shutil.which(command[0]) is None and not Path(command[0]).is_file():
        raise Failure(f"{command[0]} is not installed")
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, env=env, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{Path(command[0]).name} timed out after {timeout} s (log {log})")
    if status != 0:
        raise Failure(f"{Path(command[0]).name} exited with {status} (log {log})")
    return time.time() - start


def openroad(step, work, odb, log, timeout, extra):
    env = dict(os.environ)
    env.update({"POWER_STEP": step, "POWER_WORK": str(work), "POWER_ODB": str(odb)})
    env.update(extra)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS),
               str(ROOT / "scripts" / "load_power.tcl")]
    return run(command, log, timeout, env=env)


def log_lines(log, prefix):
    return [line.split()[1:] for line in Path(log).read_text(errors="replace").splitlines()
            if line.startswith(prefix + " ")]


# ----------------------------------------------------------------------------
# Netlist and models
# ----------------------------------------------------------------------------

def write_netlist(work, odb, spef, timeout):
    log = work / "netlist.log"
    seconds = openroad("netlist", work, odb, log, timeout, {})
    counts = log_lines(log, "POWER")
    if not counts or counts[-1][0] != "nets":
        raise Failure(f"no net count in {log}")
    nets = int(counts[-1][1])
    routed = int(counts[-1][3])
    if nets == 0:
        raise Failure(f"{odb} has no signal nets")
    if routed == 0:
        parasitics = "estimated"
    elif routed >= 0.99 * nets:
        parasitics = "extracted" if spef is None else "spef"
    else:
        raise Failure(f"{odb} is partly routed ({routed} of {nets} nets), neither estimate nor extraction fits")
    if spef is not None and parasitics != "spef":
        raise Failure(f"{odb} is not routed, so the parasitics of {spef} cannot belong to it")
    say(f"netlist      {work / 'netlist.v'} ({nets} connected signal nets, {routed} routed, {seconds:.0f} s)")
    return parasitics


def module_ports(text):
    ports = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
        directions = {}
        for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
            for port in declaration.group(2).split(","):
                directions[port.strip()] = declaration.group(1)
        order = [port.strip() for port in match.group(2).split(",")]
        ports[match.group(1)] = [(port, directions[port]) for port in order]
    return ports


def wrapper(cell, rvt, ports):
    lines = [f"module {cell} ({', '.join(port for port, _ in ports)});"]
    lines += [f"  {direction} {port};" for port, direction in ports]
    lines.append(f"  {rvt} base ({', '.join(f'.{port}({port})' for port, _ in ports)});")
    return lines + ["endmodule\n"]


def write_models(work):
    model_dir = PLATFORM / "verilog" / "stdcell"
    combinational = {}
    for name in COMBINATIONAL_MODELS:
        path = model_dir / name
        if not path.is_file():
            raise Failure(f"cell model {path} is missing")
        combinational.update(module_ports(path.read_text()))
    sequential_text = (model_dir / SEQUENTIAL_MODEL).read_text()
    sequential = module_ports(sequential_text)
    platform_modules = {match.group(1): match.group(0) for match in
                        re.finditer(r"^module\s+(\w+).*?^endmodule", sequential_text, re.S | re.M)}
    primitives = {match.group(1): match.group(0) for match in
                  re.finditer(r"^primitive\s+(\w+).*?^endprimitive", sequential_text, re.S | re.M)}

    netlist = (work / "netlist.v").read_text()
    used = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", netlist, re.M)))
    copied = []
    lines = ["// Made by scripts/load_power.py from the platform's cell models", "`timescale 1ns/1ps", ""]
    for cell in used:
        base, threshold = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", cell).groups()
        rvt = f"{base}_ASAP7_75t_R"
        if rvt in sequential and base.startswith("ICG"):
            if rvt not in copied:
                copied.append(rvt)
            if threshold != "R":
                lines += wrapper(cell, rvt, sequential[rvt])
        elif rvt in sequential:
            body = next((text for pattern, text in SEQUENTIAL_BODIES if re.fullmatch(pattern, base)), None)
            if body is None:
                raise Failure(f"no simulation model for sequential cell {cell}")
            ports = sequential[rvt]
            lines.append(f"module {cell} ({', '.join(port for port, _ in ports)});")
            for port, direction in ports:
                kind = "reg" if direction == "output" and "assign" not in body else "wire"
                lines.append(f"  {direction} {kind} {port};" if direction == "output" else f"  input {port};")
            lines.append(f"  {body}")
            lines.append("endmodule\n")
        elif rvt in combinational:
            if threshold == "R":
                continue
            lines += wrapper(cell, rvt, combinational[rvt])
        else:
            raise Failure(f"no simulation model for cell {cell}")

    # Clock gates as the platform writes them, with their primitives
    written = set()
    for name in copied:
        used_primitives = [primitive for primitive in primitives
                           if re.search(rf"^\s*{primitive}\s*\(", platform_modules[name], re.M)]
        for primitive in used_primitives:
            if primitive not in written:
                lines.append(primitives[primitive] + "\n")
                written.add(primitive)
        lines.append(platform_modules[name] + "\n")
    models = work / "cell_models.v"
    models.write_text("\n".join(lines))
    return [model_dir / name for name in COMBINATIONAL_MODELS] + [models]


# ----------------------------------------------------------------------------
# Gate-level bench
# ----------------------------------------------------------------------------

def build_bench(work, design, bench_root, models, timeout):
    bench = design["bench"]
    sources = models + [bench_root / SRAM_MODEL, work / "netlist.v"]
    sources += [bench_root / name for name in bench["files"]]
    main = ROOT / "scripts" / "load_power.cpp"
    for path in sources + [main]:
        if not path.is_file():
            raise Failure(f"bench source {path} is missing")

    # Only the block's nets are traced, without cell and SRAM internals. The
    # bench is cut out by lines around its dut instance, because tracing_off
    # on a whole file also drops every instance declared in it.
    top = bench["top"]
    top_file = next((bench_root / name for name in bench["files"]
                     if re.search(rf"^\s*module\s+{top}\b", (bench_root / name).read_text(), re.M)), None)
    if top_file is None:
        raise Failure(f"no bench file declares module {top}")
    text = top_file.read_text().splitlines()
    first = next((number for number, line in enumerate(text, 1) if re.match(r"\s*\w+\s+dut\s*\(", line)), None)
    if first is None:
        raise Failure(f"{top_file} has no instance named dut")
    last = next(number for number, line in enumerate(text, 1) if number >= first and ");" in line)
    untraced = models + [bench_root / SRAM_MODEL] + [bench_root / name for name in bench["files"]
                                                      if bench_root / name != top_file]
    rules = [f'tracing_off -file "{path}"' for path in untraced]
    rules.append(f'tracing_off -file "{top_file}" -lines 1-{first - 1}')
    rules.append(f'tracing_off -file "{top_file}" -lines {last + 1}-{len(text) + 1}')
    control = work / "trace.vlt"
    control.write_text("`verilator_config\n" + "\n".join(rules) + "\n")

    # The runs are a few thousand cycles, so the C++ is compiled without
    # optimization. At -O1 the trace code alone took over half an hour.
    obj = work / "obj"
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(THREADS),
               "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--trace-vcd", "--trace-underscore",
               "--prefix", "Vbench", "--top-module", bench["top"], "-o", "bench", "--Mdir", str(obj),
               "--output-groups", "8", "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               str(control)] + [str(path) for path in sources] + [str(main)]

    # A build whose inputs have not changed is used again.
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources + [main, control]:
        digest.update(path.read_bytes())
    stamp = obj / "inputs.sha256"
    binary = obj / "bench"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        say(f"bench build  {binary} (inputs unchanged, reused)")
        return binary

    if obj.exists():
        shutil.rmtree(obj)
    seconds = run(command, work / "build.log", timeout)
    if not binary.is_file():
        raise Failure(f"verilator made no {binary} (log {work / 'build.log'})")
    stamp.write_text(digest.hexdigest())
    say(f"bench build  {binary} ({seconds:.0f} s)")
    return binary


def bench_arguments(design, load):
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        if f"+test={load}" in words:
            period = design["clocks"][0]["period_ns"]
            return ["+verilator+seed+1"] + words + [f"+period_ns={period}"]
    raise Failure(f"the bench has no run +test={load}")


def check_bench_log(log, load):
    lines = Path(log).read_text(errors="replace").splitlines()
    text = [line for line in lines if line.strip()]
    if any(line.startswith("BENCH FAIL") or "%Error" in line or "Assertion failed" in line for line in text):
        raise Failure(f"bench run {load} failed on the netlist (log {log})")
    last = [line for line in text if not line.startswith("- ")]
    if not last or last[-1].strip() != "BENCH PASS":
        raise Failure(f"bench run {load} did not end with BENCH PASS (log {log})")
    figures = {}
    for line in text:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = words[2]
    if "window_start_ns" not in figures or "window_end_ns" not in figures:
        raise Failure(f"bench run {load} printed no window (log {log})")
    return figures


def simulate(work, binary, design, bench_root, load, timeout):
    arguments = bench_arguments(design, load)

    # The window is known only at the end of a run, so the first pass finds
    # it and the second dumps it.
    first_log = work / f"{load}.window.log"
    first_seconds = run([str(binary)] + arguments, first_log, timeout, cwd=bench_root)
    figures = check_bench_log(first_log, load)
    start_ps = round(float(figures["window_start_ns"]) * 1000)
    end_ps = round(float(figures["window_end_ns"]) * 1000)
    if end_ps <= start_ps:
        raise Failure(f"bench run {load} has an empty window")

    vcd = work / f"{load}.vcd"
    dump_log = work / f"{load}.dump.log"
    dump = [f"+power_vcd={vcd}", f"+power_from_ps={start_ps}", f"+power_to_ps={end_ps}"]
    dump_seconds = run([str(binary)] + arguments + dump, dump_log, timeout, cwd=bench_root)
    again = check_bench_log(dump_log, load)
    if again != figures:
        raise Failure(f"bench run {load} gave other figures with the dump on ({first_log}, {dump_log})")
    if not log_lines(dump_log, "POWER"):
        raise Failure(f"bench run {load} ended before its window was dumped (log {dump_log})")
    say(f"simulation   {load}: window {start_ps / 1000:.3f} to {end_ps / 1000:.3f} ns, "
        f"{first_seconds:.0f} s and {dump_seconds:.0f} s")
    return vcd, start_ps, end_ps


# ----------------------------------------------------------------------------
# Activity from the dump
# ----------------------------------------------------------------------------

def database_stamp(odb):
    return f"{odb} {odb.stat().st_mtime_ns}"


def vcd_activity(vcd, start_ps, end_ps, scope, output, load, odb):
    codes = {}
    names = []
    widths = []
    path = []
    unit_ps = None
    with open(vcd) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:-1]) if words[-1] == "$end" else " ".join(words[1:]) + next(handle)
                match = re.match(r"\s*(\d+)\s*(ps|ns|fs)", text)
                if not match:
                    raise Failure(f"{vcd}: timescale {text.strip()} not understood")
                unit_ps = int(match.group(1)) * {"fs": 1e-3, "ps": 1, "ns": 1000}[match.group(2)]
            elif words[0] == "$scope":
                path.append(words[2])
            elif words[0] == "$upscope":
                path.pop()
            elif words[0] == "$var":
                if tuple(path[-len(scope):]) != scope:
                    continue
                width = int(words[2])
                name = words[4]
                slot = len(names)
                names.append(name)
                widths.append(width)
                codes.setdefault(words[3], []).append(slot)
                if width > 1:
                    bounds = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                    if bounds is None or int(bounds.group(1)) - int(bounds.group(2)) + 1 != width:
                        raise Failure(f"{vcd}: bus {name} has no [msb:lsb] range")
                    names[slot] = (name, int(bounds.group(1)), int(bounds.group(2)))
            elif words[0] == "$enddefinitions":
                break
        if unit_ps is None or not names:
            raise Failure(f"{vcd}: no timescale or no nets under {'.'.join(scope)}")

        # Per code and bit: value, time of the last rise, high time, toggles
        value = {code: ["0"] * widths[slots[0]] for code, slots in codes.items()}
        rise = {code: [0] * widths[slots[0]] for code, slots in codes.items()}
        high = {code: [0] * widths[slots[0]] for code, slots in codes.items()}
        toggles = {code: [0] * widths[slots[0]] for code, slots in codes.items()}
        now = None
        first = None
        initial = True

        for line in handle:
            head = line[0]
            if head == "#":
                now = round(int(line[1:]) * unit_ps)
                if first is None:
                    first = now
                elif now != first:
                    initial = False
                continue
            if head in "01":
                code = line[1:].rstrip("\n")
                bits = head
            elif head == "b":
                bits, code = line[1:].split()
            elif head == "$" or head == "\n":
                continue
            else:
                raise Failure(f"{vcd}: value {line.strip()} is neither 0 nor 1")
            if code not in value:
                continue
            old = value[code]
            width = len(old)
            if len(bits) < width:
                bits = bits.rjust(width, "0")
            for index in range(width):
                bit = bits[width - 1 - index] if width > 1 else bits
                if bit == old[index]:
                    continue
                if bit not in "01":
                    raise Failure(f"{vcd}: value {line.strip()} is neither 0 nor 1")
                if bit == "1":
                    rise[code][index] = now
                else:
                    high[code][index] += now - rise[code][index]
                if not initial:
                    toggles[code][index] += 1
                old[index] = bit

    if first != start_ps:
        raise Failure(f"{vcd} starts at {first} ps, not at the window start {start_ps} ps")
    if now is not None and now > end_ps:
        raise Failure(f"{vcd} runs past the window end {end_ps} ps")

    rows = []
    for code, slots in codes.items():
        for index in range(len(value[code])):
            time_high = high[code][index]
            if value[code][index] == "1":
                time_high += end_ps - rise[code][index]
            for slot in slots:
                entry = names[slot]
                if isinstance(entry, tuple):
                    name, msb, lsb = entry
                    name = f"{name}[{lsb + index if msb >= lsb else lsb - index}]"
                else:
                    name = entry
                rows.append(f"{name} {toggles[code][index]} {time_high}")
    rows.sort()
    output.write_text(f"# Made by scripts/load_power.py: activity of {load} from {vcd.name}\n"
                      f"odb {database_stamp(odb)}\n"
                      f"window_ps {end_ps - start_ps} {start_ps} {end_ps}\n" + "\n".join(rows) + "\n")
    return len(rows)


# ----------------------------------------------------------------------------
# Power reports
# ----------------------------------------------------------------------------

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def parse_power(report):
    path = Path(report)
    if not path.is_file():
        raise Failure(f"power report {report} is missing")
    rows = {}
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if words and words[0] in GROUPS:
            if len(words) < 5 or not all(re.fullmatch(NUMBER, word) for word in words[1:5]):
                raise Failure(f"{report}: cannot parse line '{line.strip()}'")
            if words[0] in rows:
                raise Failure(f"{report}: group {words[0]} appears twice")
            rows[words[0]] = [float(word) for word in words[1:5]]
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        raise Failure(f"{report}: no row for {', '.join(missing)}")
    total = rows["Total"][3]
    parts = sum(rows[group][3] for group in GROUPS[:-1])
    if total <= 0 or abs(parts - total) > 1e-3 * total:
        raise Failure(f"{report}: groups add up to {parts:.6e} W, not to the total {total:.6e} W")
    return rows


def parse_macros(report, expected):
    path = Path(report)
    if not path.is_file():
        raise Failure(f"macro report {report} is missing")
    powers = []
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 5 and all(re.fullmatch(NUMBER, word) for word in words[:4]):
            powers.append(float(words[3]))
    if len(powers) != expected:
        raise Failure(f"{report}: {len(powers)} macro instances, expected {expected}")
    return sum(powers)


def measure(work, odb, parasitics, spef, corner, load, activity, macros, timeout):
    extra = {
        "POWER_LOAD": load,
        "POWER_ACTIVITY": str(activity),
        "POWER_PARASITICS": parasitics,
        "POWER_SDC": str(SDC),
        "POWER_MACRO": MACRO,
        "POWER_RCX_RULES": str(PLATFORM / "rcx_patterns.rules"),
        "POWER_SET_RC": str(ROOT / "flow" / "scripts" / "set_rc.tcl"),
        "POWER_SPEF": "" if spef is None else str(spef),
        "PLATFORM_DIR": str(PLATFORM),
        "POWER_LIBS": " ".join(str(path) for path in liberty_files(corner)),
    }
    log = work / f"{load}.power.log"
    seconds = openroad("power", work, odb, log, timeout, extra)
    counts = {words[0]: words[1:] for words in log_lines(log, "POWER")}
    if "done" not in counts:
        raise Failure(f"power session of {load} did not finish (log {log})")
    nets_set, nets_missing = int(counts["nets"][0]), int(counts["nets"][4])
    pins_set, pins_all = int(counts["pins"][0]), int(counts["pins"][2])
    if nets_missing > 0:
        raise Failure(f"{load}: {nets_missing} nets of the activity are not in the database (log {log})")
    if pins_set < 0.95 * pins_all:
        raise Failure(f"{load}: activity on {pins_set} of {pins_all} pins, under 95% (log {log})")

    if parasitics == "spef":
        if "unannotated" not in counts:
            raise Failure(f"{load}: no count of drivers without parasitics (log {log})")
        if int(counts["unannotated"][0]) > 0:
            raise Failure(f"{spef} leaves {counts['unannotated'][0]} loaded drivers without parasitics "
                          f"(list {work / (load + '.annotation.rpt')})")
    rows = parse_power(work / f"{load}.power.rpt")
    sram = parse_macros(work / f"{load}.macros.rpt", macros)
    say(f"power        {load}: {nets_set} nets, {100.0 * pins_set / pins_all:.1f}% of pins annotated, {seconds:.0f} s")
    return rows, sram


# The kit has a typical view of the SRAM only, so it is read at every corner.
def liberty_files(corner):
    lib = PLATFORM / "lib" / "NLDM"
    files = []
    for threshold in ["RVT", "LVT", "SLVT"]:
        files += [lib / f"asap7sc7p5t_AO_{threshold}_{corner}_nldm_211120.lib.gz",
                  lib / f"asap7sc7p5t_INVBUF_{threshold}_{corner}_nldm_220122.lib.gz",
                  lib / f"asap7sc7p5t_OA_{threshold}_{corner}_nldm_211120.lib.gz",
                  lib / f"asap7sc7p5t_SEQ_{threshold}_{corner}_nldm_220123.lib",
                  lib / f"asap7sc7p5t_SIMPLE_{threshold}_{corner}_nldm_211120.lib.gz"]
    files.append(lib / f"{MACRO}.lib")
    for path in files:
        if not path.is_file():
            raise Failure(f"Liberty file {path} is missing")
    return files


# ----------------------------------------------------------------------------
# Figures and ratios
# ----------------------------------------------------------------------------

def figures(rows, sram):
    total = rows["Total"][3]
    macro_row = rows["Macro"][3]
    if abs(macro_row - sram) > 1e-3 * max(total, 1e-12):
        raise Failure(f"Macro group {macro_row:.6e} W differs from the SRAM instances {sram:.6e} W")
    cells = total - sram
    split = {group: rows[group][3] for group in ["Sequential", "Combinational", "Clock", "Pad"]}
    kinds = [rows["Total"][column] - rows["Macro"][column] for column in range(3)]
    return {"total": total, "sram": sram, "cells": cells, "split": split, "kinds": kinds}


def report(results, meta, summary):
    milli = 1e3
    lines = []
    lines.append(f"Load power of {meta['odb']}")
    lines.append(f"Parasitics   {meta['parasitics_text']}")
    lines.append(f"Corner       {meta['corner_text']}")
    lines.append("")
    lines.append(f"{'Load':<14}{'Window ns':>10}{'Total mW':>11}{'SRAM mW':>10}{'Cells mW':>10}"
                 f"{'Seq mW':>9}{'Comb mW':>9}{'Clock mW':>10}{'Int mW':>9}{'Sw mW':>9}{'Leak mW':>9}")
    for load in LOADS:
        item = results[load]
        split = item["split"]
        kinds = item["kinds"]
        window = "-" if item["window_ns"] is None else f"{item['window_ns']:.1f}"
        lines.append(f"{load:<14}{window:>10}{item['total'] * milli:>11.3f}"
                     f"{item['sram'] * milli:>10.3f}{item['cells'] * milli:>10.3f}"
                     f"{split['Sequential'] * milli:>9.3f}{split['Combinational'] * milli:>9.3f}"
                     f"{split['Clock'] * milli:>10.3f}{kinds[0] * milli:>9.3f}{kinds[1] * milli:>9.3f}"
                     f"{kinds[2] * milli:>9.3f}")
    lines.append("")
    failed = False
    for load, limit in LIMITS_PCT.items():
        ratio = 100.0 * results[load]["cells"] / results[FULL]["cells"]
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{load + '/full':<20}{ratio:>7.1f}%   limit {limit:.0f}%   {verdict}")
    text = "\n".join(lines) + "\n"
    say("")
    say(text)
    summary.parent.mkdir(parents=True, exist_ok=True)
    summary.write_text("# Made by scripts/load_power.py\n" + text)
    return failed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description="Standard-cell power at idle, partial and full load")
    parser.add_argument("--odb", type=Path, help="laid-out database")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "power")
    parser.add_argument("--bench-root", type=Path, default=ROOT,
                        help="directory holding design.json, tb/ and the vectors")
    parser.add_argument("--activity", action="append", default=[], metavar="LOAD=FILE",
                        help="activity table for a load instead of its simulation")
    parser.add_argument("--reports", type=Path,
                        help="ratios from the LOAD.power.rpt and LOAD.macros.rpt files here, with nothing run")
    parser.add_argument("--spef", type=Path, help="parasitics of the database, instead of extracting them")
    parser.add_argument("--corner", choices=["TT", "SS", "FF"], default="TT")
    parser.add_argument("--macros", type=int, default=8, help="SRAM instances in the block")
    parser.add_argument("--keep-vcd", action="store_true")
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--sim-timeout", type=int, default=1800)
    parser.add_argument("--power-timeout", type=int, default=1800)
    return parser.parse_args()


def main():
    options = arguments()
    work = options.out.resolve()
    work.mkdir(parents=True, exist_ok=True)
    summary = work / "summary.txt"
    summary.unlink(missing_ok=True)
    results = {}

    # Reports only
    if options.reports is not None:
        for load in LOADS:
            rows = parse_power(options.reports / f"{load}.power.rpt")
            sram = parse_macros(options.reports / f"{load}.macros.rpt", options.macros)
            results[load] = figures(rows, sram)
            results[load]["window_ns"] = None
        meta = {"odb": f"the reports in {options.reports}", "parasitics_text": "as in the reports",
                "corner_text": "as in the reports"}
        return 1 if report(results, meta, summary) else 0

    if options.odb is None or not options.odb.is_file():
        raise Failure(f"database {options.odb} is missing")
    odb = options.odb.resolve()
    supplied = {}
    for item in options.activity:
        load, _, path = item.partition("=")
        if load not in LOADS or not Path(path).is_file():
            raise Failure(f"--activity {item}: no such load or file")
        supplied[load] = Path(path).resolve()

    spef = None
    if options.spef is not None:
        if not options.spef.is_file():
            raise Failure(f"parasitics {options.spef} are missing")
        spef = options.spef.resolve()
    parasitics = write_netlist(work, odb, spef, options.power_timeout)
    if parasitics == "estimated":
        parasitics_text = "estimated from placement (estimate_parasitics -placement), the database is not routed"
    elif parasitics == "spef":
        parasitics_text = f"read from {spef}"
    else:
        parasitics_text = "extracted with the platform's RCX rules at the typical corner"
    say(f"parasitics   {parasitics_text}")

    bench_root = options.bench_root.resolve()
    design = json.loads((bench_root / "design.json").read_text())

    # Activity of each load
    activity = {}
    simulated = [load for load in LOADS if load not in supplied]
    if simulated:
        models = write_models(work)
        binary = build_bench(work, design, bench_root, models, options.build_timeout)
        for load in simulated:
            vcd, start_ps, end_ps = simulate(work, binary, design, bench_root, load, options.sim_timeout)
            activity[load] = work / f"{load}.activity"
            count = vcd_activity(vcd, start_ps, end_ps, (design["bench"]["top"], "dut"), activity[load], load, odb)
            say(f"activity     {load}: {count} net bits in {activity[load]}")
            if not options.keep_vcd:
                vcd.unlink()

    # Net names are those of one database, so a supplied table must come
    # from this one, unchanged since.
    for load, path in supplied.items():
        header = path.read_text().splitlines()[1].split(maxsplit=1)
        if header[0] != "odb" or header[1] != database_stamp(odb):
            raise Failure(f"{path} was not made from {odb} as it is now")
        activity[load] = path
        say(f"activity     {load}: supplied as {path}")

    # Power of each load
    for load in LOADS:
        rows, sram = measure(work, odb, parasitics, spef, options.corner, load, activity[load],
                             options.macros, options.power_timeout)
        results[load] = figures(rows, sram)
        header = activity[load].read_text().splitlines()[2].split()
        results[load]["window_ns"] = int(header[1]) / 1000.0

    meta = {"odb": odb, "parasitics_text": parasitics_text,
            "corner_text": f"{options.corner} Liberty of RVT, LVT and SLVT, and the typical {MACRO} view"}
    return 1 if report(results, meta, summary) else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as problem:
        say(f"load power: ERROR {problem}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        say("load power: ERROR the script stopped on an exception")
        sys.exit(2)
