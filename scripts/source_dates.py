#!/usr/bin/env python3
# ============================================================================
# source_dates.py
# Give each unchanged tracked file the time of the last commit that changed it
# ============================================================================
"""Set the modification time of tracked files to their last commit's time.

A fresh checkout gives every file the time of the checkout, which is newer
than a build folder kept from an earlier session, so ORFS, which compares
dates, would redo every stage. With each tracked file at the time of the
last commit that changed it, a stage is redone only when one of its inputs
was committed after the stage's result was built. Files with changes that
are not committed keep their own time, so that an edit still counts.
"""

import argparse
import os
import pathlib
import subprocess
import sys


def git(root, *args):
    return subprocess.run(["git", "-C", str(root), *args], check=True,
                          capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="the repository's root")
    args = parser.parse_args()
    root = pathlib.Path(args.root).resolve()
    inside = subprocess.run(["git", "-C", str(root), "rev-parse", "--is-inside-work-tree"],
                            capture_output=True, text=True)
    if inside.returncode != 0 or inside.stdout.strip() != "true":
        print(f"source_dates: {root} is not a git checkout; file dates left as they are")
        return 0

    tracked = set(git(root, "ls-files", "-z").split("\0")) - {""}
    changed = set(git(root, "diff", "--name-only", "-z", "HEAD").split("\0")) - {""}

    # One walk of the history, newest first: a file's first appearance is
    # its last change.
    times = {}
    stamp = None
    for line in git(root, "log", "--format=@%ct", "--name-only", "--no-renames", "HEAD").splitlines():
        if line.startswith("@"):
            stamp = int(line[1:])
        elif line and line not in times:
            times[line] = stamp

    count = 0
    for name in sorted(tracked - changed):
        if name not in times:
            continue
        path = root / name
        if path.is_symlink() or not path.is_file():
            continue
        os.utime(path, (times[name], times[name]))
        count += 1
    print(f"source_dates: {count} of {len(tracked)} tracked files at their last commit's time, "
          f"{len(tracked & changed)} with local changes kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
