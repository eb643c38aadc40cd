#!/usr/bin/env python3
# ============================================================================
# unit_cells.py
# Cells by unit from a hierarchical Yosys statistics report
# ============================================================================

import re
import sys
from collections import defaultdict


def unit_of(module):
    path = module.split("$", 1)[1] if "$" in module else module
    parts = path.split(".")[1:]
    if not parts:
        return "(top level)"
    if parts[0].startswith("lane[") and len(parts) > 2:
        return f"{parts[0]}.{parts[2]}"
    return parts[0]


# ----------------------------------------------------------------------------
# Local counts per module section
# ----------------------------------------------------------------------------

# Each module's section gives its own cells and area, submodules excluded.
# Kept hierarchy names every module after its instance path, so the path
# gives the unit.
def main(path):
    cells, area, flops = defaultdict(int), defaultdict(float), defaultdict(int)
    module, seen = None, 0
    for line in open(path):
        header = re.match(r"^=== (\S+) ===$", line)
        if header:
            # The top's own section repeats the whole design's totals.
            module = None if header[1] in ("design hierarchy", "yuv_sampler") else header[1]
            continue
        if module is None:
            continue
        total = re.match(r"^ +(\d+) +([0-9.E+]+) cells$", line)
        if total:
            cells[unit_of(module)] += int(total[1])
            area[unit_of(module)] += float(total[2])
            seen += 1
            continue
        flop = re.match(r"^ +(\d+) +[0-9.E+]+ +(DFF|SDF|ASYNC_DFF)\w*$", line)
        if flop:
            flops[unit_of(module)] += int(flop[1])
    if not seen:
        sys.exit(f"FAIL no module sections with cell counts in {path}")
    print(f"{'unit':26s} {'cells':>8s} {'flops':>7s} {'area um2':>10s}")
    for unit in sorted(cells, key=lambda key: -cells[key]):
        print(f"{unit:26s} {cells[unit]:8d} {flops[unit]:7d} {area[unit]:10.1f}")
    print(f"{'total':26s} {sum(cells.values()):8d} {sum(flops.values()):7d} {sum(area.values()):10.1f}")


if __name__ == "__main__":
    main(sys.argv[1])
