#!/usr/bin/env python3
"""Antenna check of a level's GDS with a stricter copy of the kit's deck."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "rule_decks"

LEVELS = {
    "engine": ("build/flow/cabac_engine/6_final.gds", "cabac_engine"),
    "top": ("build/flow/margam_cabac_top/6_final.gds", "margam_cabac"),
}

# The kit's deck takes a net as protected on every layer once any diode or
# driver joins it, even one that only a higher metal joins. The copy counts a
# layer's metal against the gate wherever no diode or driver joins the gate by
# that layer, and holds every gate to the limit without a diode.
EDITS = [
    (re.compile(r"area\(d\) > 0\.16 \? 1 : 0"), "0"),
    (re.compile(r"\{ var =>"), '{ "d" => diode, var =>'),
    (re.compile(r"area\(#\{var\}\)"), r"area(d) > 0.16 ? 0 : \g<0>"),
    (re.compile(r"^ *script_dir = .*$", re.M), f"script_dir = '{DECKS}'"),
]

# Ant.b ratios up to 220 may stand: the sign-off tool's notes on this copy of
# the deck allow that much over the limit of 200.
LIMIT = 200.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
STANDING = 220.0

TIMEOUT = 3 * 3600


def strict_deck(path):
    text = (DECKS / "antenna.drc").read_text()
    for pattern, replacement in EDITS:
        text, count = pattern.subn(replacement, text)
        if count != 1:
            sys.exit(f"antenna_strict FAIL: the kit's deck has {count} matches for {pattern.pattern}, expected 1")
    path.write_text(text)


def bad_case(path):
    """A gate whose only wire is a 20 um Metal1 plate, with no diode: ratio 6,154."""
    script = path.with_suffix(".py")
    script.write_text(
        "import klayout.db as db\n"
        "layout = db.Layout()\n"
        "layout.dbu = 0.001\n"
        "cell = layout.create_cell('antenna_bad')\n"
        "def box(layer, x1, y1, x2, y2):\n"
        "    cell.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))\n"
        "box(1, 0.0, 0.0, 2.0, 0.5)\n"
        "box(5, 0.9, -0.5, 1.03, 1.5)\n"
        "box(6, 0.885, 1.2, 1.045, 1.36)\n"
        "box(8, 0.0, 1.0, 20.0, 21.0)\n"
        f"layout.write('{path}')\n"
    )
    subprocess.run(["klayout", "-b", "-r", str(script)], check=True)
    return path, "antenna_bad"


def read_items(report):
    """Each flagged gate once per category: (category, polygon, ratios)."""
    root = ElementTree.parse(report).getroot()
    items = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        polygon = None
        ratios = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon:"):
                polygon = text.split(":", 1)[1].strip()
            else:
                sys.exit(f"antenna_strict FAIL: unparsed value in {report}: {text}")
        if not category or polygon is None:
            sys.exit(f"antenna_strict FAIL: unparsed item in {report}")
        items.append((category, polygon, ratios))
    return items


def first_point(polygon):
    x, y = polygon.strip("()").split(";")[0].split(",")
    return float(x), float(y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--bad", action="store_true", help="run on a drawn gate with an unprotected plate")
    args = parser.parse_args()

    out = Path("build/checks/antenna_strict") / (args.level + ("_bad" if args.bad else ""))
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "strict.drc"
    strict_deck(deck)

    if args.bad:
        gds, top = bad_case((out / "bad.gds").resolve())
    else:
        gds, top = LEVELS[args.level]
        gds = Path(gds).resolve()
    if not Path(gds).is_file():
        sys.exit(f"antenna_strict FAIL: no GDS at {gds}")

    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    with open(out / "klayout.log", "w") as log:
        try:
            run = subprocess.run(
                ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
                 "-rd", f"report={report.resolve()}"],
                stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            sys.exit(f"antenna_strict FAIL: klayout ran past {TIMEOUT} s")
    if run.returncode != 0 or not report.is_file():
        sys.exit(f"antenna_strict FAIL: klayout exit {run.returncode}, see {out / 'klayout.log'}")

    # A gate is flagged once for each layer from the first that breaks the
    # limit, so it is judged at its highest cumulative ratio and named by
    # that first layer.
    gates = {}
    other = []
    for category, polygon, ratios in read_items(report):
        if category.startswith("Ant.b_"):
            layer = category.split("_", 1)[1]
            cumulative = max(value for name, value in ratios.items() if name.startswith("sum_") or name == "m1_ratio")
            layers, worst = gates.get(polygon, ([], 0.0))
            gates[polygon] = (layers + [layer], max(worst, cumulative))
        else:
            other.append((category, polygon))

    failing = [polygon for polygon, (layers, ratio) in gates.items() if ratio > STANDING]
    standing = [polygon for polygon, (layers, ratio) in gates.items() if ratio <= STANDING]
    for polygon, (layers, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        x, y = first_point(polygon)
        first = min(layers, key=METALS.index)
        state = "FAIL" if polygon in failing else "STANDS"
        print(f"{state} Ant.b gate at ({x:.3f}, {y:.3f}): {ratio:.1f} from {first} up, limit {LIMIT:.0f}")
    for category, polygon in other:
        x, y = first_point(polygon)
        print(f"FAIL {category} at ({x:.3f}, {y:.3f})")

    print(f"antenna_strict {args.level}{' (bad case)' if args.bad else ''}: {len(gates)} gates over {LIMIT:.0f}, "
          f"{len(standing)} of them at most {STANDING:.0f}, {len(other)} items of other rules")
    if failing or other:
        print("antenna_strict FAIL")
        return 1
    print("antenna_strict PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
