#!/usr/bin/env python3
"""DEF steps of the ECO's detailed route.

The detailed router reroutes every net that it reads as a regular net, so
the ECO routes its changed nets in a scratch design where every other net
is a special net: its wires stand there as fixed shapes, and the router
connects only the changed nets around them. The changed nets' new wires are
then written back into the ECO block.

  hold   ECO.def CHANGED.txt CELLS.txt ALL.guide TECH.lef OUT.def NETS.txt NETS.guide SITES.txt
         The nets to route are those named in CHANGED.txt (the ECO left them
         without wires) and every routed net with a wire or via on M1 or M2
         within PIN_REACH of an outline in CELLS.txt (the cells that the ECO
         added, moved or resized), whose pins such wires may cover. NETS.txt
         lists them, and NETS.guide holds their global routes from ALL.guide.
         OUT.def is ECO.def with those nets' wires taken off and every other
         routed net moved to SPECIALNETS, each segment, patch and via as a
         shape of its own. A held net named in SITES.txt gets a corner guard
         (below) at each convex corner of its shapes that lies in one of its
         sites there.
  wires  ROUTED.def NETS.txt OUT.tcl
         OUT.tcl replaces the wires of the nets named in NETS.txt with those
         that the scratch design's route gave them, in the block that is
         loaded.
  tiles  ROUTED.def NETS.txt SIZE OUT.txt TECH.lef
         The tiles of SIZE x SIZE (DEF units) that the new wires of the nets
         in NETS.txt touch, one box a line, for the router's own design-rule
         check of the block once the wires are back (eco_drc.tcl).
  drc    NETS.txt OUT.txt SITES.txt REPORT...
         The nets to route again, from the router's check reports of the
         wired block: each net of NETS.txt (the nets that this round routed)
         that a violation names. A violation that names no net of this round
         lies in wires that the round did not draw, and is left. Where the
         other net of a corner-spacing violation on a layer of CORNER_GUARD
         was held, the held net keeps its wires, and the violation's box is
         added to SITES.txt under its name, so that the next rounds' scratch
         designs guard its corner there. The held net of any other violation
         is routed again as well, as a regular net: in R27's second round a
         guard left a rerouted net no way to its pin but across a held wire
         (a short), which only moving the held net can mend. So is a held
         net whose guard site of an earlier round is violated again, as
         three were after R27's third round: the rerouted net had no other
         way to its pin.

Corner guards. In the scratch design the router keeps its plain spacing
(0.018 um on M2 and M3) from a held special net's shapes, but not the corner
spacing of 0.020 um that M2 and M3 add between convex corners: R24+ECO had
23 M2 and M3 corner-spacing markers at sign-off, each beside a net that the
ECO routed, and the router's check of R25's scratch design found none of the
23 violations that its check of the wired block found in the same tile. A
guard is a square of CORNER_GUARD on a side, set diagonally outside a held
convex corner and joined to it; kept at plain spacing from it, a new wire's
corner lies at least 0.020 um from the held corner. Guards at every held
corner near the new wires (run R26) also barred wires that pass a held line
end on the next track, which the rules allow on M3, and that route stalled at
205 violations; so a guard stands only where the router's check found a
violation in an earlier round, and only the rerouted net of that violation
is routed again. Guards exist only in the scratch design: only the routed
nets' wires go back into the block.

Every routing statement must have one of the forms that OpenROAD's DEF
writer uses (a segment, a via or a patch at one point); anything else stops
the step with an error, as does a changed net that the route left unwired.
"""

import re
import sys

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"
SEGMENT = re.compile(r"^(\S+)(\s+TAPER)?\s+" + POINT + r"\s+" + POINT + r"$")
VIA = re.compile(r"^(\S+)(\s+TAPER)?\s+" + POINT + r"\s+([A-Za-z]\S*)$")
PATCH = re.compile(r"^(\S+)(\s+TAPER)?\s+" + POINT
                   + r"\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$")


def fail(message):
    sys.stderr.write("eco_def: " + message + "\n")
    sys.exit(1)


def plain(name):
    """A net name without DEF's escapes, for comparing names."""
    return name.replace("\\", "")


def read_changed(path):
    with open(path) as handle:
        names = {plain(line.strip()) for line in handle if line.strip()}
    if not names:
        fail(f"{path} names no net")
    return names


def layer_widths(tech_lef):
    """Default wire width of each routing layer in DEF units (1000 per um)."""
    widths = {}
    layer = None
    routing = False
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if line.startswith("LAYER ") and len(words) >= 2 and layer is None:
                layer, routing = words[1], False
            elif layer is not None and words[0] == "END" and len(words) >= 2 and words[1] == layer:
                layer = None
            elif layer is not None and words[0] == "TYPE":
                routing = words[1] == "ROUTING"
            elif layer is not None and routing and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
    if not widths:
        fail(f"{tech_lef} gives no routing layer a width")
    return widths


def sections(lines):
    """Line numbers of the SPECIALNETS and NETS sections' first and END lines."""
    marks = {}
    for number, line in enumerate(lines):
        for key in ("SPECIALNETS", "NETS"):
            if line.startswith(key + " "):
                marks[key] = number
            elif line.startswith("END " + key):
                marks["END " + key] = number
    for key in ("SPECIALNETS", "END SPECIALNETS", "NETS", "END NETS"):
        if key not in marks:
            fail(f"no {key} line in the DEF")
    return marks


def entries(lines, first, last):
    """Each entry between two section lines, as a list of its lines."""
    entry = []
    for line in lines[first + 1:last]:
        if not entry and not line.strip():
            continue
        entry.append(line)
        if line.rstrip().endswith(";"):
            yield entry
            entry = []
    if entry:
        fail("an entry of the NETS section does not end with ';'")


def split_entry(entry):
    """Name, the header's text (pins and attributes) and routing statements."""
    text = " ".join(line.strip() for line in entry)
    text = text.rstrip(";").strip()
    if not text.startswith("- "):
        fail(f"unexpected entry: {text[:80]}")
    name = text.split()[1]
    parts = re.split(r"\+\s*ROUTED\s+|\s+NEW\s+", text, maxsplit=0)
    header = parts[0]
    statements = [part.strip() for part in parts[1:]]
    return name, header, statements


def resolve(x, y, last):
    x = last[0] if x == "*" else int(x)
    y = last[1] if y == "*" else int(y)
    return x, y


def hold_shapes(statements, widths, name):
    """Rectangles and vias of a regular net's routing."""
    rects, vias = [], []
    for statement in statements:
        match = SEGMENT.match(statement)
        if match:
            layer = match.group(1)
            if layer not in widths:
                fail(f"net {name}: no width for layer {layer}")
            half = widths[layer] // 2
            x1, y1 = int(match.group(3)), int(match.group(4))
            x2, y2 = resolve(match.group(6), match.group(7), (x1, y1))
            e1 = half if match.group(5) is None else int(match.group(5))
            e2 = half if match.group(8) is None else int(match.group(8))
            if (x1, y1) > (x2, y2):
                x1, y1, x2, y2, e1, e2 = x2, y2, x1, y1, e2, e1
            if y1 == y2:
                rects.append((layer, x1 - e1, y1 - half, x2 + e2, y1 + half))
            elif x1 == x2:
                rects.append((layer, x1 - half, y1 - e1, x1 + half, y2 + e2))
            else:
                fail(f"net {name}: diagonal segment: {statement}")
            continue
        match = PATCH.match(statement)
        if match:
            layer = match.group(1)
            x, y = int(match.group(3)), int(match.group(4))
            dx1, dy1, dx2, dy2 = (int(match.group(i)) for i in range(6, 10))
            rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            continue
        match = VIA.match(statement)
        if match:
            vias.append((match.group(1), int(match.group(3)), int(match.group(4)), match.group(6)))
            continue
        fail(f"net {name}: routing statement of unknown form: {statement}")
    return rects, vias


# Side of the corner guard, per layer, in DEF units: the layer's corner
# spacing less its spacing (asap7_tech_1x_201209.lef: CORNERSPACING
# CONVEXCORNER 0.02 and SPACING 0.018 on M2 and M3). The other layers' corner
# rules gave no violation between two nets in R25's checks.
CORNER_GUARD = {"M2": 2, "M3": 2}
# A held corner within this distance of a site's box gets the guard.
GUARD_SLACK = 2
def via_shapes(tech_lef):
    """Metal rectangles of each technology via, in DEF units about its origin."""
    vias = {}
    name = None
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name, layer = words[1], None
                vias[name] = []
            elif name is not None and words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
            elif name is not None and words[0] == "LAYER":
                layer = words[1]
            elif name is not None and words[0] == "RECT":
                if layer is None or len(words) != 5:
                    fail(f"{tech_lef}: via {name}: unparsed line: {line.strip()}")
                xl, yl, xh, yh = (round(float(word) * 1000) for word in words[1:])
                vias[name].append((layer, xl, yl, xh, yh))
    if not vias:
        fail(f"{tech_lef} defines no via")
    return vias


def read_sites(path):
    """Guard sites of held nets: net name -> [(layer, xl, yl, xh, yh)], grown by GUARD_SLACK."""
    sites = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 6 or words[1] not in CORNER_GUARD:
                fail(f"{path}: unexpected line: {line.strip()}")
            xl, yl, xh, yh = (int(word) for word in words[2:])
            sites.setdefault(words[0], []).append(
                (words[1], xl - GUARD_SLACK, yl - GUARD_SLACK, xh + GUARD_SLACK, yh + GUARD_SLACK))
    return sites


def corner_guards(rects, vias, via_defs, near):
    """near(layer, x, y) tells whether a corner is to be guarded."""
    """Guard squares at the convex corners of one held net's merged shapes."""
    shapes = {}
    for layer, xl, yl, xh, yh in rects:
        if layer in CORNER_GUARD:
            shapes.setdefault(layer, []).append((xl, yl, xh, yh))
    for _, x, y, name in vias:
        if name not in via_defs:
            fail(f"via {name} is not in the technology LEF")
        for layer, xl, yl, xh, yh in via_defs[name]:
            if layer in CORNER_GUARD:
                shapes.setdefault(layer, []).append((x + xl, y + yl, x + xh, y + yh))
    guards = []
    for layer, boxes in shapes.items():
        size = CORNER_GUARD[layer]
        corners = set()
        for xl, yl, xh, yh in boxes:
            corners.update(((xl, yl), (xl, yh), (xh, yl), (xh, yh)))
        for x, y in sorted(corners):
            if not near(layer, x, y):
                continue
            # Which of the four unit squares about the point the shapes cover.
            covered = [(qx, qy) for qx in (1, -1) for qy in (1, -1)
                       if any((xl <= x - 1 if qx < 0 else xl <= x) and
                              (xh >= x + 1 if qx > 0 else xh >= x) and
                              (yl <= y - 1 if qy < 0 else yl <= y) and
                              (yh >= y + 1 if qy > 0 else yh >= y)
                              for xl, yl, xh, yh in boxes)]
            if len(covered) != 1:
                continue
            qx, qy = covered[0]
            x2, y2 = x - qx * size, y - qy * size
            guards.append((layer, min(x, x2), min(y, y2), max(x, x2), max(y, y2)))
    return guards


# How far from a changed cell's outline an unchanged net's wire on M1 or M2
# is taken up again: twice the M2 pitch.
PIN_REACH = 72
PIN_LAYERS = {"M1", "M2"}
BUCKET = 2000


def read_outlines(path):
    """Changed cells' outlines, grown by PIN_REACH, in buckets of BUCKET."""
    buckets = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                fail(f"{path}: unexpected line: {line.strip()}")
            xl, yl, xh, yh = (int(word) for word in words[1:])
            box = (xl - PIN_REACH, yl - PIN_REACH, xh + PIN_REACH, yh + PIN_REACH)
            for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                    buckets.setdefault((bx, by), []).append(box)
    return buckets


def near_outline(buckets, xl, yl, xh, yh):
    seen = set()
    for bx in range(xl // BUCKET, xh // BUCKET + 1):
        for by in range(yl // BUCKET, yh // BUCKET + 1):
            for box in buckets.get((bx, by), ()):
                if box in seen:
                    continue
                seen.add(box)
                if xl <= box[2] and xh >= box[0] and yl <= box[3] and yh >= box[1]:
                    return True
    return False


def covers_pins(rects, vias, buckets):
    for layer, xl, yl, xh, yh in rects:
        if layer in PIN_LAYERS and near_outline(buckets, xl, yl, xh, yh):
            return True
    for layer, x, y, _ in vias:
        if layer in PIN_LAYERS and near_outline(buckets, x, y, x, y):
            return True
    return False


def filter_guides(all_guides, names, out_path):
    found = set()
    with open(all_guides) as source, open(out_path, "w") as out:
        keep = False
        for line in source:
            text = line.strip()
            if text and text not in ("(", ")") and len(text.split()) == 1:
                keep = plain(text) in names
                if keep:
                    found.add(plain(text))
            if keep:
                out.write(line)
    missing = names - found
    if missing:
        fail(f"{len(missing)} nets to route have no global route, first {sorted(missing)[0]}")


def hold(def_path, changed_path, cells_path, all_guides, tech_lef, out_path, nets_path,
         nets_guide, sites_path):
    changed = read_changed(changed_path)
    sites = read_sites(sites_path)
    via_defs = via_shapes(tech_lef)
    guard_count, guarded = 0, 0
    buckets = read_outlines(cells_path)
    widths = layer_widths(tech_lef)
    with open(def_path) as handle:
        lines = handle.read().split("\n")
    marks = sections(lines)

    kept, held = [], []
    seen = set()
    freed = set()
    for entry in entries(lines, marks["NETS"], marks["END NETS"]):
        name, header, statements = split_entry(entry)
        if plain(name) in changed:
            seen.add(plain(name))
            if statements:
                fail(f"changed net {name} still has wires")
            kept.append(entry)
        elif not statements:
            kept.append(entry)
        else:
            rects, vias = hold_shapes(statements, widths, name)
            if covers_pins(rects, vias, buckets):
                freed.add(plain(name))
                kept.append([header.rstrip() + " ;"])
                continue
            pins = " ".join(re.findall(r"\(\s*\S+\s+\S+\s*\)", header.split("+")[0]))
            use = re.search(r"\+\s*USE\s+(\w+)", header)
            out = [f"    - {name} {pins} + USE {use.group(1) if use else 'SIGNAL'}"]
            first = True
            for layer, x, y, via in vias:
                out.append(f"      {'+ ROUTED' if first else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
                first = False
            for layer, x1, y1, x2, y2 in rects:
                out.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
            boxes = sites.get(plain(name))
            if boxes:
                def near(layer, x, y, boxes=boxes):
                    return any(site[0] == layer and site[1] <= x <= site[3] and
                               site[2] <= y <= site[4] for site in boxes)
                guards = corner_guards(rects, vias, via_defs, near)
                for layer, x1, y1, x2, y2 in guards:
                    out.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
                guard_count += len(guards)
                guarded += 1
            out[-1] += " ;"
            held.append(out)
    missing = changed - seen
    if missing:
        fail(f"{len(missing)} changed nets are not in the DEF, first {sorted(missing)[0]}")

    special_count = re.match(r"SPECIALNETS\s+(\d+)", lines[marks["SPECIALNETS"]])
    specials = int(special_count.group(1)) + len(held)
    out = lines[:marks["SPECIALNETS"]]
    out.append(f"SPECIALNETS {specials} ;")
    out += lines[marks["SPECIALNETS"] + 1:marks["END SPECIALNETS"]]
    for entry in held:
        out += entry
    out += lines[marks["END SPECIALNETS"]:marks["NETS"]]
    out.append(f"NETS {len(kept)} ;")
    for entry in kept:
        out += entry
    out += lines[marks["END NETS"]:]
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    names = changed | freed
    with open(nets_path, "w") as handle:
        handle.write("\n".join(sorted(names)) + "\n")
    filter_guides(all_guides, names, nets_guide)
    print(f"eco_def: {len(held)} nets held as special nets, {len(kept)} regular nets left; "
          f"to route: {len(changed)} changed nets and {len(freed)} whose wires lie within "
          f"{PIN_REACH} of a changed cell on M1 or M2; {guard_count} corner guards on "
          f"{guarded} of the {len(sites)} held nets with guard sites")


def tcl_name(name):
    if "{" in name or "}" in name:
        fail(f"net name with a brace: {name}")
    return "{" + name + "}"


def wires(def_path, changed_path, out_path):
    changed = read_changed(changed_path)
    with open(def_path) as handle:
        lines = handle.read().split("\n")
    marks = sections(lines)

    out = [
        "# Generated by flow/scripts/eco_def.py (wires) from the scratch design's route",
        "set eco_block [ord::get_db_block]",
        "set eco_tech [ord::get_db_tech]",
        "proc eco_via {name} {",
        "  set via [$::eco_tech findVia $name]",
        "  if {$via ne \"NULL\"} { return [list addTechVia $via] }",
        "  set via [$::eco_block findVia $name]",
        "  if {$via ne \"NULL\"} { return [list addVia $via] }",
        "  error \"eco: via $name is in neither the technology nor the block\"",
        "}",
        "proc eco_layer {name} {",
        "  set layer [$::eco_tech findLayer $name]",
        "  if {$layer eq \"NULL\"} { error \"eco: no layer $name\" }",
        "  return $layer",
        "}",
        "set eco_encoder [odb::dbWireEncoder]",
    ]
    done = set()
    for entry in entries(lines, marks["NETS"], marks["END NETS"]):
        name, _, statements = split_entry(entry)
        if plain(name) not in changed:
            continue
        if not statements:
            fail(f"the route left changed net {name} without wires")
        done.add(plain(name))
        out.append(f"set net [$eco_block findNet {tcl_name(name)}]")
        out.append(f"if {{$net eq \"NULL\"}} {{ error \"eco: no net {name}\" }}")
        out.append("if {[$net getWire] ne \"NULL\"} { odb::dbWire_destroy [$net getWire] }")
        out.append("$eco_encoder begin [odb::dbWire_create $net]")
        for statement in statements:
            match = SEGMENT.match(statement)
            if match:
                x1, y1 = int(match.group(3)), int(match.group(4))
                x2, y2 = resolve(match.group(6), match.group(7), (x1, y1))
                out.append(f"$eco_encoder newPath [eco_layer {match.group(1)}] ROUTED")
                for x, y, ext in ((x1, y1, match.group(5)), (x2, y2, match.group(8))):
                    out.append(f"$eco_encoder addPoint {x} {y}" + ("" if ext is None else f" {ext}"))
                continue
            match = PATCH.match(statement)
            if match:
                out.append(f"$eco_encoder newPath [eco_layer {match.group(1)}] ROUTED")
                out.append(f"$eco_encoder addPoint {match.group(3)} {match.group(4)}")
                out.append("$eco_encoder addRect " + " ".join(match.group(i) for i in range(6, 10)))
                continue
            match = VIA.match(statement)
            if match:
                out.append(f"$eco_encoder newPath [eco_layer {match.group(1)}] ROUTED")
                out.append(f"$eco_encoder addPoint {match.group(3)} {match.group(4)}")
                out.append(f"$eco_encoder {{*}}[eco_via {match.group(6)}]")
                continue
            fail(f"net {name}: routing statement of unknown form: {statement}")
        out.append("$eco_encoder end")
    missing = changed - done
    if missing:
        fail(f"{len(missing)} changed nets are not in the routed DEF, first {sorted(missing)[0]}")
    out.append(f"puts \"eco: wires of {len(done)} nets written back\"")
    with open(out_path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"eco_def: wires of {len(done)} nets written to {out_path}")


def tiles(def_path, nets_path, size, out_path, tech_lef):
    names = read_changed(nets_path)
    size = int(size)
    if size <= 0:
        fail(f"tile size {size} is not positive")
    widths = layer_widths(tech_lef)
    with open(def_path) as handle:
        lines = handle.read().split("\n")
    marks = sections(lines)
    touched = set()
    done = set()
    for entry in entries(lines, marks["NETS"], marks["END NETS"]):
        name, _, statements = split_entry(entry)
        if plain(name) not in names:
            continue
        done.add(plain(name))
        rects, vias = hold_shapes(statements, widths, name)
        points = [(xl, yl, xh, yh) for _, xl, yl, xh, yh in rects]
        points += [(x, y, x, y) for _, x, y, _ in vias]
        for xl, yl, xh, yh in points:
            for tx in range(xl // size, xh // size + 1):
                for ty in range(yl // size, yh // size + 1):
                    touched.add((tx, ty))
    missing = names - done
    if missing:
        fail(f"{len(missing)} routed nets are not in the routed DEF, first {sorted(missing)[0]}")
    if not touched:
        fail("the routed nets have no wires")
    with open(out_path, "w") as handle:
        for tx, ty in sorted(touched):
            handle.write(f"{tx * size} {ty * size} {(tx + 1) * size} {(ty + 1) * size}\n")
    print(f"eco_def: {len(touched)} tiles of {size} around the wires of {len(done)} nets")


VIOLATION = re.compile(r"^violation type:\s*(.*)$")
SOURCES = re.compile(r"^\s*srcs:\s*(.*)$")


BOX = re.compile(r"^\s*bbox\s*=\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*"
                 r"\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*on Layer\s+(\S+)\s*$")


def at_site(sites, net, layer, xl, yl, xh, yh):
    """Whether a violation's box meets a guard site of that held net."""
    return any(site[0] == layer and xl <= site[3] and xh >= site[1] and
               yl <= site[4] and yh >= site[2] for site in sites.get(net, ()))


def drc(nets_path, out_path, sites_path, *reports):
    routed = read_changed(nets_path)
    if not reports:
        fail("no check report given")
    old_sites = read_sites(sites_path)
    escalated = 0
    again = set()
    new_sites = []
    counted, kept = 0, 0
    for path in reports:
        kind, nets = None, None
        with open(path) as handle:
            for line in handle:
                match = VIOLATION.match(line)
                if match:
                    kind, nets = match.group(1).strip(), None
                    counted += 1
                    continue
                match = SOURCES.match(line)
                if match:
                    if kind is None:
                        fail(f"{path}: sources without a violation type: {line.strip()}")
                    nets = [plain(word[4:]) for word in match.group(1).split() if word.startswith("net:")]
                    continue
                match = BOX.match(line)
                if match:
                    if kind is None or nets is None:
                        fail(f"{path}: a box without a violation and its sources: {line.strip()}")
                    layer = match.group(5)
                    ours = [net for net in nets if net in routed]
                    if ours:
                        kept += 1
                        again.update(ours)
                        for net in nets:
                            if net in routed:
                                continue
                            xl, yl, xh, yh = (round(float(match.group(i)) * 1000) for i in range(1, 5))
                            if (layer in CORNER_GUARD and kind == "Corner Spacing" and
                                    not at_site(old_sites, net, layer, xl, yl, xh, yh)):
                                new_sites.append(f"{net} {layer} {xl} {yl} {xh} {yh}")
                            else:
                                if at_site(old_sites, net, layer, xl, yl, xh, yh):
                                    escalated += 1
                                again.add(net)
                    kind, nets = None, None
                    continue
                if line.strip():
                    fail(f"{path}: unparsed line: {line.strip()}")
    with open(out_path, "w") as handle:
        handle.write("".join(net + "\n" for net in sorted(again)))
    with open(sites_path, "a") as handle:
        handle.write("".join(site + "\n" for site in new_sites))
    print(f"eco_def: {counted} violations in {len(reports)} reports, {kept} beside the nets of "
          f"this round; {len(again)} nets to route again, {len(new_sites)} guard sites on held nets, "
          f"{escalated} violations at a guard site of an earlier round")


def main():
    if len(sys.argv) == 11 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "wires":
        wires(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "tiles":
        tiles(*sys.argv[2:])
    elif len(sys.argv) >= 6 and sys.argv[1] == "drc":
        drc(*sys.argv[2:])
    else:
        fail("usage: eco_def.py hold ECO.def CHANGED.txt CELLS.txt ALL.guide TECH.lef OUT.def "
             "NETS.txt NETS.guide SITES.txt | wires ROUTED.def NETS.txt OUT.tcl | "
             "tiles ROUTED.def NETS.txt SIZE OUT.txt TECH.lef | drc NETS.txt OUT.txt SITES.txt REPORT...")


if __name__ == "__main__":
    main()
