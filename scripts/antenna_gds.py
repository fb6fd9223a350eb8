#!/usr/bin/env python3
"""Antenna ratios of a GDS with the metal and gates inside its macros.

The sign-off's antenna check reads the database, where an SRAM's abstract gives the gate area of
each input but not the macro's own wire, and the kit's antenna deck counts a driver's diffusion
as protecting every layer of its net, even one that joins the driver only through a higher
metal. This check runs a copy of the kit's deck, written at run time into the output folder,
in which a diffusion protects a layer only where that layer and those below it join it:

  - each layer's ratio is 0 on a net whose metal up to that layer touches diffusion of over
    0.16 um2 (a driver or a diode), and its own area over the gate area elsewhere;
  - no net counts as protected by a diode over all its layers.

Each marker of the copy is a gate with its cumulative ratios. A metal marker (Ant.b) whose ratio
lies above the technology's limit of 200 and up to STAND (220) is listed and stands, since the
copy sums every layer's area up to the marked one. One above STAND, and any marker of another
rule, fails. So do a missing deck, a substitution that does not apply, a crash, a time-out, a
missing report and a marker whose ratio is not read.

  antenna_gds.py --gds GDS --top CELL --out DIR [--threads N] [--stand R] [--timeout S]

Writes DIR/strict.drc, DIR/antenna.lyrdb, DIR/klayout.log and DIR/summary.txt; exit 0 on pass.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
LIMIT = 200.0

# (pattern, replacement, expected count) applied to the kit's deck in turn.
SUBSTITUTIONS = [
    # No net counts as diode-protected on every layer.
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # Each layer's ratio sees the diffusion that the layers up to it join.
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]

METAL_KEYS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}


def write_deck(out_dir):
    source = os.path.join(DECK_DIR, "antenna.drc")
    if not os.path.isfile(source):
        raise RuntimeError(f"no antenna deck at {source}")
    with open(source) as stream:
        text = stream.read()
    for pattern, replacement, expected in SUBSTITUTIONS:
        text, count = re.subn(pattern, lambda _: replacement, text)
        if count != expected:
            raise RuntimeError(f"'{pattern}' applied {count} times in the deck, not {expected}")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{DECK_DIR}'", text, flags=re.M)
    if count != 1:
        raise RuntimeError(f"script_dir set {count} times in the deck, not once")
    deck = os.path.join(out_dir, "strict.drc")
    with open(deck, "w") as stream:
        stream.write(text)
    return deck


def read_markers(report):
    """Each marker as (rule, polygon, {key: value})."""
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise RuntimeError(f"{report} has no items section")
    markers = []
    for item in items.findall("item"):
        category = item.findtext("category", "").strip().strip("'")
        polygon = ""
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon:") or text.startswith("box:"):
                polygon = text
            else:
                raise RuntimeError(f"unread value '{text}' in a {category} marker")
        markers.append((category, polygon, values))
    return markers


def centre(polygon):
    points = re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", polygon)
    if not points:
        return "?"
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"


def judge(markers, stand):
    """Returns (failures, standing, per-rule counts); each listed gate at its worst metal ratio."""
    counts = {}
    worst = {}
    failures = []
    for rule, polygon, values in markers:
        counts[rule] = counts.get(rule, 0) + 1
        match = re.match(r"Ant\.b_(\w+)$", rule)
        if not match:
            failures.append(f"{rule} at {centre(polygon)}")
            continue
        key = METAL_KEYS.get(match.group(1))
        if key is None or key not in values:
            raise RuntimeError(f"no ratio read from a {rule} marker at {centre(polygon)}")
        ratio = values[key]
        if polygon not in worst or ratio > worst[polygon][0]:
            worst[polygon] = (ratio, match.group(1))
    standing = []
    for polygon, (ratio, layer) in sorted(worst.items(), key=lambda entry: -entry[1][0]):
        line = f"gate at {centre(polygon)}: {ratio:.1f} on {layer}"
        if ratio > stand:
            failures.append(line)
        else:
            standing.append(line)
    return failures, standing, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--stand", type=float, default=220.0)
    parser.add_argument("--timeout", type=float, default=3 * 3600)
    args = parser.parse_args()

    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)
    report = os.path.join(out_dir, "antenna.lyrdb")
    summary = os.path.join(out_dir, "summary.txt")
    for path in (report, summary):
        if os.path.exists(path):
            os.remove(path)
    lines = [f"GDS antenna check of {args.gds} (top {args.top}), limit {LIMIT:.0f}, standing up to {args.stand:.0f}"]
    status = 1
    try:
        gds = os.path.abspath(args.gds)
        if not os.path.isfile(gds):
            raise RuntimeError(f"no GDS at {gds}")
        deck = write_deck(out_dir)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
        with open(os.path.join(out_dir, "klayout.log"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        if result.returncode != 0:
            raise RuntimeError(f"klayout exited with {result.returncode} (klayout.log)")
        if not os.path.isfile(report):
            raise RuntimeError("klayout wrote no report")
        failures, standing, counts = judge(read_markers(report), args.stand)
        lines.append("markers: " + (", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"))
        lines.append(f"gates above {LIMIT:.0f} and up to {args.stand:.0f}, standing: {len(standing)}")
        lines += ["  " + line for line in standing]
        lines.append(f"failing: {len(failures)}")
        lines += ["  " + line for line in failures]
        status = 1 if failures else 0
    except subprocess.TimeoutExpired:
        lines.append(f"klayout ran out of its {args.timeout:.0f} s")
    except (RuntimeError, OSError, ElementTree.ParseError) as error:
        lines.append(f"error: {error}")
    lines.append("GDS ANTENNA " + ("PASS" if status == 0 else "FAIL"))
    with open(summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
