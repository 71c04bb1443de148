#!/usr/bin/env python3
"""Manifest of the hand-off views: files, checksums, commit and runs."""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

VIEWS = ["{}.gds", "{}.lef", "{}_slow.lib", "{}_typ.lib", "{}_fast.lib", "{}.v", "{}_supply.v",
         "{}_slow.spef", "{}_typ.spef", "{}_fast.spef", "{}_func.sdc", "{}_shift.sdc"]

# Engine views that the top was built on, against the engine's own hand-off
BLOCK_VIEWS = ["cabac_engine.gds", "cabac_engine.lef", "cabac_engine_slow.lib", "cabac_engine_typ.lib",
               "cabac_engine_fast.lib"]


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise ManifestError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def known_runs():
    with open("runs/index.rst") as handle:
        return set(re.findall(r"^   \* - (.+?)\s*$", handle.read(), re.M))


def level_lines(folder, level, run, database):
    lines = [f"level {level}", f"  run: {run}", f"  database: {database} {sha256(database)}"]
    for pattern in VIEWS:
        name = pattern.format(level)
        path = os.path.join(folder, level, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise ManifestError(f"{path} is missing or empty")
        lines.append(f"  {sha256(path)}  {level}/{name}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder, one subfolder a level")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "RUN", "DATABASE"),
                        help="level, the run in the table of runs that made it (- for this build, before it has a row), "
                             "and its final database")
    parser.add_argument("--block-views", help="engine views that the top was built on")
    args = parser.parse_args()

    try:
        head = git("rev-parse", "HEAD").strip()
        changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
        runs = known_runs()
        lines = ["margam-cabac hand-off views, listed by scripts/manifest.py",
                 f"written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
                 f"commit {head}" + (f", with {len(changed)} uncommitted changes to tracked files" if changed
                                     else ", clean tree"),
                 ""]
        for level, run, database in args.level:
            # "-" is the build that is being handed off, before the table of runs has a row for it
            if run == "-":
                run = (f"the build of commit {head[:7]} that wrote these views"
                       + (" (uncommitted changes)" if changed else "") + "; no row in the table of runs names it")
            elif run not in runs:
                raise ManifestError(f"run '{run}' has no row in the table of runs")
            lines += level_lines(args.folder, level, run, database) + [""]

        # The top's GDS holds the engine that it was built on, which must be the one handed off.
        if args.block_views:
            lines.append(f"engine views under the top ({os.path.relpath(args.block_views)})")
            for name in BLOCK_VIEWS:
                built_on = sha256(os.path.join(args.block_views, name))
                handed = sha256(os.path.join(args.folder, "cabac_engine", name))
                if built_on != handed:
                    raise ManifestError(f"the top was built on another {name} than the engine's hand-off")
                lines.append(f"  {built_on}  {name}, same as the engine's hand-off")
            lines.append("")
    except (ManifestError, OSError) as error:
        print(f"manifest FAIL: {error}", file=sys.stderr)
        return 1

    with open(os.path.join(args.folder, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
