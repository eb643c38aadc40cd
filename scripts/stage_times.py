#!/usr/bin/env python3
# ============================================================================
# stage_times.py
# Wall time of a whole 'make signoff' and of each flow stage, from its logs
# ============================================================================
"""Print the wall time since the start stamp and each stage log's elapsed time.

ORFS ends each stage log with 'Elapsed time: [h:]min:sec'. The project's own
steps that run through ORFS's 'run' target (scan swap, ECO, clock reports)
have no such line: they are listed as untimed, never counted as zero, and
fall inside the wall time only. This is a report, not a check.
"""

import argparse
import pathlib
import re
import sys
import time

ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec")


def elapsed_seconds(log):
    """Seconds from the log's last 'Elapsed time' line, or None."""
    found = None
    for line in log.read_text(errors="replace").splitlines():
        match = ELAPSED.search(line)
        if match:
            hours, minutes, seconds = match.groups()
            found = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="file holding the start time in epoch seconds")
    parser.add_argument("--logs", required=True, help="ORFS log folder of the design (one folder a variant)")
    args = parser.parse_args()

    start = float(pathlib.Path(args.start).read_text().split()[0])
    wall = time.time() - start
    print(f"make signoff wall time: {wall / 60:.1f} min ({time.strftime('%Y-%m-%d %H:%M', time.gmtime(start))} to "
          f"{time.strftime('%H:%M UTC', time.gmtime())})")

    untimed = []
    total = 0.0
    root = pathlib.Path(args.logs)
    for variant in sorted(p for p in root.iterdir() if p.is_dir()):
        for log in sorted(variant.glob("*.log")):
            seconds = elapsed_seconds(log)
            if seconds is None:
                untimed.append(f"{variant.name}/{log.name}")
                continue
            total += seconds
            print(f"  {variant.name}/{log.stem:32s} {seconds / 60:7.1f} min")
    print(f"  flow stages together: {total / 60:.1f} min")
    for name in untimed:
        print(f"  untimed (no 'Elapsed time' line): {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
