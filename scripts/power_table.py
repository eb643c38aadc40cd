#!/usr/bin/env python3
# ============================================================================
# power_table.py
# Power table of the three loads for the integration notes
# ============================================================================

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import textwrap
import tomllib
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from load_power import FULL, LIMITS_PCT, MACRO, Failure, parse_macros, parse_power

ROOT = Path(__file__).resolve().parent.parent
TABLE_LOADS = [("workload_full", "Full load"), ("partial_load", "Partial load"), ("idle", "Idle")]
COUNTS = {2: "two", 4: "four", 8: "eight", 16: "sixteen"}
LOAD_NAMES = {"partial_load": "partial load", "idle": "idle"}


def say(text):
    print(text, flush=True)


def shown(path):
    parts = Path(path).absolute().parts
    if "build" in parts:
        last = len(parts) - 1 - parts[::-1].index("build")
        return "/".join(parts[last:])
    return Path(path).name


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

def printed_close(text, value):
    # A figure printed as 1.27e-01 matches anything that rounds to it.
    printed = re.fullmatch(r"[-+]?\d+(?:\.(\d*))?(?:[eE]([-+]?\d+))?", text)
    if printed is None:
        raise Failure(f"figure '{text}' is not a number")
    decimals = len(printed.group(1) or "")
    half = 0.5 * 10.0 ** (int(printed.group(2) or 0) - decimals)
    return abs(float(text) - value) <= half * (1 + 1e-9)


def signoff_run(folder, odb_hash):
    report = folder / "report.json"
    if not report.is_file():
        raise Failure(f"sign-off report {report} is missing")
    data = json.loads(report.read_text())
    checks = data.get("checks", {})
    for name in ["power", "ir"]:
        if name in data.get("not_run", []) or not checks.get(name, {}).get("items"):
            raise Failure(f"{report}: the {name} check did not run")

    judged = [key for key, value in data.get("inputs", {}).items()
              if key.endswith(".odb") and value == odb_hash]
    if not judged:
        raise Failure(f"{report}: the sign-off run did not judge this database (sha256 {odb_hash[:12]})")

    total = next((item["text"] for item in checks["power"]["items"] if item.get("name") == "total"), None)
    found = re.search(r"on the run test=(\w+), mode (\w+), corner (\w+)", total or "")
    if found is None:
        raise Failure(f"{report}: the power check names no run, mode and corner")
    workload, mode, corner = found.groups()
    if workload != FULL:
        raise Failure(f"{report}: the power check ran test={workload}, not the full load {FULL}")

    figures = data.get("figures", {})
    for name in ["power_mw", "macro_power_mw"]:
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{report}: no figure {name}")
    window = None
    for note in checks["power"].get("notes", []):
        counted = re.search(r"counted from ([\d.]+) to ([\d.]+) ns", note)
        if counted:
            window = (float(counted.group(1)), float(counted.group(2)))

    # The IR analysis is taken to run at the power check's corner only when
    # each rail was fed exactly the power that the check reported.
    logs = sorted(path for path in (folder / "ir").glob("*.log"))
    if not logs:
        raise Failure(f"{folder / 'ir'} holds no log of the IR analysis")
    volts = set()
    for log in logs:
        text = log.read_text(errors="replace")
        power = re.search(r"^Total power\s*:\s*(\S+)\s*W", text, re.M)
        supply = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", text, re.M)
        if power is None or supply is None:
            raise Failure(f"{log}: no total power or supply voltage")
        if not printed_close(power.group(1), figures["power_mw"] / 1e3):
            raise Failure(f"{log}: the IR analysis took {power.group(1)} W, not the power check's "
                          f"{figures['power_mw']:.2f} mW, so its corner is unknown")
        if float(supply.group(1)) != 0.0:
            volts.add(float(supply.group(1)))
    if len(volts) != 1:
        raise Failure(f"{folder / 'ir'}: the supply rails were analysed at {sorted(volts)} V")

    # What the check's macro figure holds
    instances = folder / "power" / "instances.tsv"
    if not instances.is_file():
        raise Failure(f"{instances} is missing")
    liberty_w = 0.0
    count = 0
    with open(instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise Failure(f"{instances}: header {header} not understood")
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{instances}: cannot parse line '{line.strip()}'")
            if fields[1] == MACRO:
                liberty_w += float(fields[column])
                count += 1

    return {"report": report, "corner": corner, "mode": mode, "volts": volts.pop(), "window": window,
            "power_mw": figures["power_mw"], "macro_mw": figures["macro_power_mw"],
            "liberty_mw": liberty_w * 1e3, "macros": count}


def macro_allowance(config):
    merged = {}
    pending = [config]
    while pending:
        path = pending.pop()
        data = tomllib.loads(path.read_text())
        include = data.get("include", [])
        pending += [ROOT / name for name in ([include] if isinstance(include, str) else include)]
        merged.update(data.get("power", {}).get("macro_mw", {}))
    if MACRO not in merged:
        raise Failure(f"{config} and its includes give no [power] macro_mw for {MACRO}")
    return float(merged[MACRO])


# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

def measure(options, work, corners):
    script = ROOT / "scripts" / "load_power.py"
    base = [sys.executable, str(script), "--odb", str(options.odb), "--spef", str(options.spef),
            "--macros", str(options.macros)]
    for corner in corners:
        command = base + ["--corner", corner, "--out", str(work / corner)]
        if corner != "TT":
            command += [f"--activity={load}={work / 'TT' / (load + '.activity')}" for load, _ in TABLE_LOADS]
        say(f"power table: {' '.join(command[1:])}")
        status = subprocess.run(command, cwd=ROOT).returncode
        if status not in (0, 1):
            raise Failure(f"load_power.py stopped with status {status} at {corner}")


def read_results(work, corners, macros):
    results = {}
    for corner in corners:
        for load, _ in TABLE_LOADS:
            rows = parse_power(work / corner / f"{load}.power.rpt")
            liberty = parse_macros(work / corner / f"{load}.macros.rpt", macros)
            if abs(rows["Macro"][3] - liberty) > 1e-3 * rows["Total"][3]:
                raise Failure(f"{work / corner / load}: Macro group and SRAM instances differ")
            if rows["Pad"][3] != 0.0:
                raise Failure(f"{work / corner / load}.power.rpt: the block has no pads, yet the Pad group has power")
            milli = {group: [value * 1e3 for value in rows[group]] for group in rows}
            results[corner, load] = {
                "clock": milli["Clock"][0] + milli["Clock"][1],
                "registers": milli["Sequential"][0] + milli["Sequential"][1],
                "logic": milli["Combinational"][0] + milli["Combinational"][1],
                "leakage": sum(milli[group][2] for group in ["Clock", "Sequential", "Combinational"]),
                "cells": milli["Total"][3] - milli["Macro"][3],
                "liberty": liberty * 1e3,
            }

    windows = {}
    for load, _ in TABLE_LOADS:
        activity = work / "TT" / f"{load}.activity"
        if not activity.is_file():
            raise Failure(f"activity table {activity} is missing")
        lines = activity.read_text().splitlines()[:3]
        if len(lines) < 3 or lines[2].split()[0] != "window_ps":
            raise Failure(f"{activity}: no window in its header")
        _, length, start, end = lines[2].split()
        windows[load] = (int(length) / 1e3, int(start) / 1e3, int(end) / 1e3)
    return results, windows


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def rst_table(headers, rows):
    widths = [max(10, max(len(row[index]) for row in headers + rows)) for index in range(len(headers[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule] + [line(row) for row in headers] + [rule] + [line(row) for row in rows] + [rule]


def write_table(path, options, signoff, allowance, corners, results, windows, checks):
    run = options.run
    ir_corner = signoff["corner"]
    sram_fixed = allowance * options.macros
    lines = [
        f".. Generated by make power-table (scripts/power_table.py) from run {run}, do not edit.",
        f".. Database {shown(options.odb)} (sha256 {signoff['odb_hash'][:16]}),",
        f".. parasitics {shown(options.spef)}, sign-off run {shown(signoff['report'].parent)}.",
        "",
    ]

    def paragraph(text):
        lines.extend(textwrap.wrap(text, 78, break_on_hyphens=False))
        lines.append("")

    # Loads and corner
    length = {load: f"{windows[load][0]:,.1f}" for load, _ in TABLE_LOADS}
    if corners == ["TT"]:
        corner_text = "so TT is the only corner given"
    else:
        corner_text = f"so each load is given at TT and at {ir_corner}"
    paragraph(
        f"The power of run {run}'s final block, with the parasitics extracted from its layout, "
        f"is given below for the three loads of the testbench. Each load takes its activity from "
        f"the testbench run named in its column, simulated on the block's netlist without cell "
        f"delays and counted over that run's measurement window ({length['workload_full']}, "
        f"{length['partial_load']} and {length['idle']} ns). Sign-off's IR analysis of run {run} "
        f"uses the power of its power check at {ir_corner} ({signoff['volts']:g} V), {corner_text}.")

    # Table
    columns = [(corner, load) for load, _ in TABLE_LOADS for corner in corners]
    names = dict(TABLE_LOADS)
    if corners == ["TT"]:
        header = ["Power at TT (mW)"] + [names[load] for _, load in columns]
    else:
        header = ["Power (mW)"] + [f"{names[load]}, {corner}" for corner, load in columns]
    second = [""] + [f"``{load}``" for _, load in columns]

    def figure(value):
        return [value(results[column], column) for column in columns]

    full = {corner: results[corner, FULL]["cells"] for corner in corners}
    rows = [
        ["Clock tree"] + figure(lambda item, _: f"{item['clock']:.2f}"),
        ["Registers"] + figure(lambda item, _: f"{item['registers']:.2f}"),
        ["Logic"] + figure(lambda item, _: f"{item['logic']:.2f}"),
        ["Standard-cell leakage"] + figure(lambda item, _: f"{item['leakage']:.2f}"),
        ["Standard cells"] + figure(lambda item, _: f"{item['cells']:.2f}"),
        ["Standard cells over full load"] + figure(lambda item, column: f"{100.0 * item['cells'] / full[column[0]]:.1f}%"),
        ["SRAM (estimate)"] + figure(lambda item, _: f"{item['liberty'] + sram_fixed:.2f}"),
        ["Total (estimate)"] + figure(lambda item, _: f"{item['cells'] + item['liberty'] + sram_fixed:.2f}"),
    ]
    paragraph("The figures of each load are listed below.")
    lines.extend(rst_table([header, second], rows))
    lines.append("")

    # Parts
    limits = " and ".join(f"{limit:.0f}% at {LOAD_NAMES[load]}" for load, limit in
                          sorted(LIMITS_PCT.items(), key=lambda item: -item[1]))
    paragraph(
        "The clock tree holds the clock buffers and clock gates with the clock nets that they drive, "
        "the registers hold the flops, and logic holds every other standard cell. These three rows "
        "give internal and switching power, and the leakage of all standard cells is given in its own "
        f"row. The specification limits the standard-cell power at TT, over that at full load, to {limits}.")

    full_liberty = results[ir_corner, FULL]["liberty"]
    liberty = [results[column]["liberty"] for column in columns]
    paragraph(
        f"Each SRAM figure is the power that the typical {MACRO} Liberty view of the PDK gives the "
        f"{COUNTS.get(options.macros, options.macros)} macros at the load's activity "
        f"({full_liberty:.2f} mW at full load), plus the specification's {allowance:g} mW per macro "
        f"({sram_fixed:.1f} mW). The Liberty part stays between {min(liberty):.2f} and {max(liberty):.2f} mW "
        f"over the three loads. Both parts rest on the macro model, so the SRAM figures and the totals "
        f"are estimates. The {allowance:g} mW is counted at every load, because the specification gives "
        "one figure per macro and none per load.")

    # Sign-off's figures
    window = signoff["window"]
    same = window is not None and abs(window[0] - windows[FULL][1]) < 0.01 and abs(window[1] - windows[FULL][2]) < 0.01
    if same:
        span = f"over the same window ({window[0]:,.3f} to {window[1]:,.3f} ns)"
    elif window is None:
        span = "over its own window"
    else:
        span = f"over {window[0]:,.3f} to {window[1]:,.3f} ns"
    signoff_cells = signoff["power_mw"] - signoff["macro_mw"]
    paragraph(
        f"Run {run}'s sign-off power check reports ``macro_power_mw`` = {signoff['macro_mw']:.1f} mW "
        f"for ``{FULL}`` in mode ``{signoff['mode']}`` at {ir_corner} {span}. That figure holds the same two parts, "
        f"{signoff['liberty_mw']:.2f} mW from the Liberty view and {sram_fixed:.1f} mW from "
        f"``[power] macro_mw``, against {full_liberty:.2f} and {sram_fixed:.1f} mW here "
        f"({checks['sram_pct']:.2f}% apart). Its standard-cell power (``power_mw`` less "
        f"``macro_power_mw``) is {signoff_cells:.2f} mW against {results[ir_corner, FULL]['cells']:.2f} mW "
        f"here ({checks['cells_pct']:.2f}% apart), with the activity of sign-off's own simulation.")
    path.write_text("\n".join(lines).rstrip("\n") + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description="Power table of the three loads")
    parser.add_argument("--odb", type=Path, required=True, help="final database that sign-off judged")
    parser.add_argument("--spef", type=Path, required=True, help="its extracted parasitics")
    parser.add_argument("--signoff", type=Path, required=True, help="folder of the sign-off run")
    parser.add_argument("--config", type=Path, default=ROOT / "signoff" / "yuv_sampler.toml")
    parser.add_argument("--run", required=True, help="run that built the database, as named in runs/")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "power_table")
    parser.add_argument("--table", type=Path, default=ROOT / "doc" / "power_loads.rst")
    parser.add_argument("--reports", action="store_true",
                        help="use the reports already in --out, with nothing run")
    parser.add_argument("--macros", type=int, default=8, help="SRAM instances in the block")
    return parser.parse_args()


def main():
    options = arguments()
    if not re.fullmatch(r"R\d+", options.run):
        raise Failure(f"run '{options.run}' is not a run name such as R10")
    for path in [options.odb, options.spef]:
        if not path.is_file():
            raise Failure(f"{path} is missing")
    work = options.out.absolute()
    work.mkdir(parents=True, exist_ok=True)
    draft = work / "power_loads.rst"
    draft.unlink(missing_ok=True)

    odb_hash = sha256(options.odb)
    signoff = signoff_run(options.signoff.absolute(), odb_hash)
    signoff["odb_hash"] = odb_hash
    allowance = macro_allowance(options.config)
    if signoff["macros"] != options.macros:
        raise Failure(f"{signoff['report']}: {signoff['macros']} {MACRO} instances, expected {options.macros}")
    corners = ["TT"] if signoff["corner"] == "TT" else ["TT", signoff["corner"]]
    say(f"power table: sign-off's IR analysis runs at {signoff['corner']} ({signoff['volts']:g} V)")

    if not options.reports:
        measure(options, work, corners)
    results, windows = read_results(work, corners, options.macros)

    # Comparison with the sign-off run, reported and not judged
    failed = []
    ours = results[signoff["corner"], FULL]
    checks = {"sram_pct": 100.0 * abs(ours["liberty"] - signoff["liberty_mw"]) / signoff["liberty_mw"],
              "cells_pct": 100.0 * abs(ours["cells"] - (signoff["power_mw"] - signoff["macro_mw"]))
                           / (signoff["power_mw"] - signoff["macro_mw"])}
    for load, limit in LIMITS_PCT.items():
        ratio = 100.0 * results["TT", load]["cells"] / results["TT", FULL]["cells"]
        say(f"power table: {load}/full {ratio:.1f}% (limit {limit:.0f}%)")
        if ratio > limit:
            failed.append(f"{load}/full is {ratio:.1f}%, over {limit:.0f}%")

    write_table(draft, options, signoff, allowance, corners, results, windows, checks)
    if failed:
        for problem in failed:
            say(f"power table: FAIL {problem}")
        say(f"power table: {options.table} left as it was, the draft is {draft}")
        return 1
    shutil.copyfile(draft, options.table)
    say(f"power table: PASS, written to {options.table}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as problem:
        say(f"power table: ERROR {problem}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        say("power table: ERROR the script stopped on an exception")
        sys.exit(2)
