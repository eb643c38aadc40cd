#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan and scan checks on a placed database
# ============================================================================

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# ----------------------------------------------------------------------------
# Database dump, run in OpenROAD
# ----------------------------------------------------------------------------

DUMP_TCL = r"""
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::units}] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }

puts "die [box [$block getDieArea]]"
puts "core [box [$block getCoreArea]]"

set halo $::env(CHECK_MACRO_HALO)
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    set west 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[[$iterm getBBox] xMin] != [[$inst getBBox] xMin]} { set west 0 }
    }
    puts "macro {[$inst getName]} [$master getName] [$inst getOrient] [$inst getPlacementStatus] $west [box [$inst getBBox]]"
  } elseif {$type eq "CORE" || [string match CORE_* $type]} {
    if {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
puts "area $cell_area $macro_area"

foreach macro $macros {
  set b [$macro getBBox]
  set lx [expr {[$b xMin] - round($halo * $units)}]
  set ly [expr {[$b yMin] - round($halo * $units)}]
  set ux [expr {[$b xMax] + round($halo * $units)}]
  set uy [expr {[$b yMax] + round($halo * $units)}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
    set c [$inst getBBox]
    if {[$c xMax] > $lx && [$c xMin] < $ux && [$c yMax] > $ly && [$c yMin] < $uy} { incr intruders }
  }
  set rows 0
  foreach row [$block getRows] {
    set c [$row getBBox]
    if {[$c xMax] > $lx && [$c xMin] < $ux && [$c yMax] > $ly && [$c yMin] < $uy} { incr rows }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set c [$blockage getBBox]
    if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]
        && [$c xMin] <= [$b xMin] && [$c yMin] <= [$b yMin] && [$c xMax] >= [$b xMax] && [$c yMax] >= [$b yMax]} {
      set blocked 1
    }
  }
  puts "keepout {[$macro getName]} $blocked $intruders $rows"
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts "pin {[$bterm getName]} [$bterm getSigType] [[$shape getTechLayer] getName] [box $shape]"
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    puts "pin {[$bterm getName]} [$bterm getSigType] none"
  }
}

# Scan chains: scan_in[k] -> SI (or a scan mux) -> QN -> ... -> scan_out[k],
# through any buffers or inverters that repair put on the way.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc data_flop {net depth} {
  if {$depth > 16} { return "" }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "D"} { return [$load getInst] }
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [is_repeater $inst]} {
      set found [data_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

proc next_flop {net depth} {
  if {$depth > 16} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} { return $inst }
    if {[string match scan_mux_* [$inst getName]] && [$iterm isInputSignal]} {
      set found [data_flop [[$inst findITerm Y] getNet] 0]
      if {$found ne ""} { return $found }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      set found [next_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

proc chain_end {net depth} {
  if {$depth > 16} { return "" }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      set found [chain_end [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} { incr flops }
}
puts "flops $flops"

foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set length 0
  set end ""
  set seen [dict create]
  while {$net ne "NULL" && $net ne ""} {
    set flop [next_flop $net 0]
    if {$flop eq "" || [dict exists $seen [$flop getName]]} {
      set end [chain_end $net 0]
      break
    }
    dict set seen [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  puts "chain $chain $length {$end}"
}
"""


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def read_settings(path):
    """The plain 'export NAME = value' assignments of a make file."""
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def setting(settings, name):
    if name not in settings:
        raise SystemExit(f"check_floorplan: {name} is not set in the flow settings")
    return settings[name]


# ----------------------------------------------------------------------------
# Dump parsing
# ----------------------------------------------------------------------------

def dump_database(odb, halo):
    openroad = shutil.which("openroad")
    if openroad is None:
        raise SystemExit("check_floorplan: openroad is not on PATH")
    if not os.path.isfile(odb):
        raise SystemExit(f"check_floorplan: no database at {odb}")
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {{{os.path.abspath(odb)}}}\n")
            handle.write(DUMP_TCL)
        environment = dict(os.environ, CHECK_MACRO_HALO=str(halo))
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit("check_floorplan: the database dump failed")
    return result.stdout.splitlines()


def braced(text):
    """Split a dump line, keeping {braced} names whole."""
    return [a or b for a, b in re.findall(r"\{([^}]*)\}|(\S+)", text)]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def run_checks(lines, settings, global_placement=False):
    failures = []
    notes = []
    die = core = None
    cell_area = macro_area = 0.0
    macros, keepouts, pins, chains = [], [], [], []
    flops = 0
    for line in lines:
        words = braced(line)
        if not words:
            continue
        kind = words[0]
        if kind == "die":
            die = [float(value) for value in words[1:5]]
        elif kind == "core":
            core = [float(value) for value in words[1:5]]
        elif kind == "area":
            cell_area, macro_area = float(words[1]), float(words[2])
        elif kind == "macro":
            macros.append(words[1:])
        elif kind == "keepout":
            keepouts.append(words[1:])
        elif kind == "pin":
            pins.append(words[1:])
        elif kind == "chain":
            chains.append(words[1:])
        elif kind == "flops":
            flops = int(words[1])
    if die is None or core is None:
        return ["the dump holds no die or core area"], notes

    # Utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    low, high = (float(value) for value in setting(settings, "UTILIZATION_RANGE").split())
    notes.append(f"utilization {utilization:.1f}% (planned {low:g} to {high:g})")
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.1f}% lies outside {low:g} to {high:g}%")

    # Outline
    width, height = core[2] - core[0], core[3] - core[1]
    ratio = float(setting(settings, "CORE_ASPECT_RATIO"))
    if abs(height / width - ratio) > 0.02 * ratio:
        failures.append(f"core is {width:.1f} x {height:.1f} um, not {ratio:g}:1 with the long edges east and west")

    # Macros: placed, pins facing west, keep-outs
    master = setting(settings, "MACRO_MASTER")
    if not any(macro[1] == master for macro in macros):
        failures.append(f"no {master} macro in the design")
    for name, macro_master, orient, status, west, *box in macros:
        if status not in ("FIRM", "LOCKED", "COVER"):
            failures.append(f"macro {name} is {status}, not fixed")
        if west != "1":
            failures.append(f"macro {name} ({orient}) has signal pins off its west edge")
    for name, blocked, intruders, rows in keepouts:
        if blocked != "1":
            failures.append(f"macro {name} has no placement blockage over it and its halo")
        # Global placement spreads cells by density only and lets some cross
        # into a halo. Only a note then, because the blockage and the missing
        # rows, both judged here, keep legalization out of it.
        if int(intruders) and global_placement:
            notes.append(f"macro {name} has {intruders} cells inside its halo, left to legalization")
        elif int(intruders):
            failures.append(f"macro {name} has {intruders} cells inside its halo")
        if int(rows):
            failures.append(f"macro {name} has {rows} rows inside its halo")

    # Pins by edge and layer
    edges = {}
    for edge in ("WEST", "EAST", "NORTH", "SOUTH"):
        for pattern in setting(settings, f"PINS_{edge}").split():
            edges[pattern] = edge.lower()
    long_layers = setting(settings, "PINS_LONG_LAYERS").split()
    short_layers = setting(settings, "PINS_SHORT_LAYERS").split()
    supply_layer = setting(settings, "SUPPLY_PIN_LAYER")
    routing = layer_range(setting(settings, "MIN_ROUTING_LAYER"), setting(settings, "MAX_ROUTING_LAYER"))
    if routing != layer_range("M2", "M7"):
        failures.append(f"signal routing layers are {routing[0]} to {routing[-1]}, not M2 to M7")
    supply_seen = set()
    for name, signal_type, layer, *box in pins:
        if signal_type in ("POWER", "GROUND"):
            supply_seen.add(name)
            if layer != supply_layer:
                failures.append(f"supply pin {name} is on {layer}, not {supply_layer}")
            continue
        if layer == "none":
            failures.append(f"port {name} is not placed")
            continue
        edge = next((edges[pattern] for pattern in edges if fnmatch.fnmatchcase(name, pattern)), None)
        if edge is None:
            failures.append(f"port {name} belongs to no pin group")
            continue
        lx, ly, ux, uy = (float(value) for value in box)
        touches = {"west": lx <= die[0], "east": ux >= die[2], "south": ly <= die[1], "north": uy >= die[3]}
        if not touches[edge]:
            failures.append(f"port {name} is off the {edge} edge")
        layers = long_layers if edge in ("west", "east") else short_layers
        if layer not in layers:
            failures.append(f"port {name} is on {layer}, not {' or '.join(layers)}")
    for net in ("VDD", "VSS"):
        if net not in supply_seen:
            failures.append(f"supply net {net} has no pin")

    # Scan chains, once the flow stitches them
    expected = int(setting(settings, "SCAN_CHAINS"))
    if "scan_stitch" in settings.get("POST_GLOBAL_PLACE_TCL", ""):
        complete = [chain for chain in chains if re.match(r"scan_out\[\d+\]$", chain[2])]
        linked = sum(int(chain[1]) for chain in complete)
        notes.append(f"{len(complete)} of {expected} scan chains complete, {linked} of {flops} flops on them")
        if len(complete) != expected:
            failures.append(f"{len(complete)} complete scan chains, not {expected}")
        for chain, length, end in chains:
            if length == "0":
                failures.append(f"scan chain {chain} is not stitched")
            elif end != f"scan_out[{chain}]":
                failures.append(f"scan chain {chain} ends at {end}")
        if linked != flops:
            failures.append(f"{flops - linked} flops are on no scan chain")
    else:
        notes.append("scan chains are not stitched by this flow, so they are not counted")

    return failures, notes


def layer_range(low, high):
    first, last = int(low.lstrip("M")), int(high.lstrip("M"))
    return [f"M{index}" for index in range(first, last + 1)]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan checks on a placed database")
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/placed.odb"))
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is from global placement, before legalization")
    args = parser.parse_args()

    settings = read_settings(args.config)
    lines = dump_database(args.odb, float(setting(settings, "MACRO_HALO")))
    failures, notes = run_checks(lines, settings, args.global_placement)

    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
