#!/usr/bin/env python3
"""Power by unit and by group"""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

DEFAULT_FOLDER = "build/signoff/hru/power"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]
TOLERANCE_MW = 0.001

# Top-level cells
# Cells outside the RTL hierarchy get rows of their own, by name first and
# then by master. Anything left lands in "other top-level cells", listed by
# name stem, so that no kind is hidden in another's row. Hold buffers get a
# row of their own even inside a unit, where the resizer puts some of them.
TOP_BY_NAME = [
    ("clock tree buffers and loads", re.compile(r"^(clkbuf_|clkload\d+$|delaybuf_|sram_clkbuf_)")),
    ("fill bus flops", re.compile(r"^fill_(south|out)_(valid|data\[\d+\])")),
    ("spare cells", re.compile(r"^spare_\d+_")),
    ("scan port buffers", re.compile(r"^scan_port_buffer_")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair buffers", re.compile(r"^(place|wire|rebuffer|split|max_cap|max_length|load_slew|clone)\d+$")),
    ("top-level logic", re.compile(r"^_\d+_$")),
]
TOP_BY_MASTER = [
    ("fill, decap and tap cells", re.compile(r"^(FILLER|DECAP|TAPCELL)")),
    ("tie cells", re.compile(r"^TIE")),
]
MACRO_MASTER = re.compile(r"^fakeregfile_")
HOLD_BUFFER = re.compile(r"(^|/)hold\d+$")


def say(message):
    print(f"power_by_unit: {message}", flush=True)


def fail(message):
    print(f"FAIL power_by_unit: {message}", flush=True)
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if math.isnan(value) or math.isinf(value):
        fail(f"{where}: '{text}' is not a power")
    return value


def read_instances(path):
    say(f"reading {path}")
    if not os.path.isfile(path):
        fail(f"no instance table {path}")
    lines = open(path).read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: the header is not {' '.join(HEADER)}: '{lines[0] if lines else ''}'")
    instances = {}
    for number_of_line, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path} line {number_of_line}"
        if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
            fail(f"{where}: expected {len(HEADER)} fields, found '{line[:80]}'")
        name, cell = fields[0], fields[1]
        if name in instances:
            fail(f"{where}: instance {name} is listed twice")
        # Liberty's internal power tables may go slightly negative, so only a
        # negative total is refused.
        internal, switching, leakage, total = (number(text, where) for text in fields[2:])
        if total < 0:
            fail(f"{where}: {name} has a negative total power")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
            fail(f"{where}: the parts of {name} do not add up to its total")
        instances[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage,
                           "total": total}
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def read_groups(path, instances):
    # Take the sign-off's own groups
    # Registers and clock drivers come from the timer's GROUP lines, a later
    # line winning as in the sign-off, and every macro counts as a macro.
    say(f"reading {path}")
    if not os.path.isfile(path):
        fail(f"no group listing {path}")
    group_of = {}
    for number_of_line, line in enumerate(open(path).read().splitlines(), 1):
        if not line.startswith("GROUP"):
            continue
        found = re.fullmatch(r"GROUP (\w+) (\S+)", line)
        if not found or found.group(1) not in GROUPS:
            fail(f"{path} line {number_of_line}: cannot read '{line[:80]}'")
        if found.group(2) not in instances:
            fail(f"{path} line {number_of_line}: {found.group(2)} is not in the instance table")
        group_of[found.group(2)] = found.group(1)
    if not group_of:
        fail(f"{path} has no GROUP line")
    for name, instance in instances.items():
        if MACRO_MASTER.match(instance["cell"]):
            group_of[name] = "macro"
    return group_of


def unit_of(name, cell):
    # Hold buffers get their own row wherever the resizer put them
    if HOLD_BUFFER.search(name):
        return "hold buffers"

    # Name a gated tree's buffers by their stem, though their names hold the
    # slash of the net they were named after
    stem = name.split("/", 1)[0]
    for label, pattern in TOP_BY_NAME:
        if pattern.search(stem if "/" in name else name):
            return f"top: {label}"
    if "/" in name:
        return stem
    for label, pattern in TOP_BY_MASTER:
        if pattern.search(cell):
            return f"top: {label}"
    return "top: other top-level cells"


def read_figures(path):
    say(f"reading {path}")
    try:
        report = json.load(open(path))
        figures = report["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the figures of {path}: {error}")
    if not isinstance(figures, dict) or not isinstance(figures.get("power_mw"), (int, float)):
        fail(f"{path} has no power_mw figure")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Power of the sign-off's workload run by unit and by group")
    parser.add_argument("folder", nargs="?", default=DEFAULT_FOLDER, help="the sign-off's power folder")
    parser.add_argument("--report", help="the sign-off's report.json, to compare the totals")
    args = parser.parse_args()

    instances = read_instances(os.path.join(args.folder, "instances.tsv"))
    group_of = read_groups(os.path.join(args.folder, "clocks.log"), instances)
    say(f"{len(instances)} instances")

    # Sum by unit and group
    table = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    group_totals = defaultdict(float)
    parts = defaultdict(float)
    others = defaultdict(int)
    for name, instance in instances.items():
        unit = unit_of(name, instance["cell"])
        group = group_of.get(name, "combinational")
        milliwatts = instance["total"] * 1e3
        table[unit][group] += milliwatts
        counts[unit] += 1
        group_totals[group] += milliwatts
        for part in ("internal", "switching", "leakage"):
            parts[part] += instance[part] * 1e3
        if unit == "top: other top-level cells":
            others[re.sub(r"\d+", "N", name)[:32]] += 1
    total = sum(group_totals.values())

    # Print the table
    shown = [group for group in GROUPS if group_totals[group] > 0 or group != "pad"]
    width = max(len(unit) for unit in table) + 1
    print(f"{'unit':{width}s} {'cells':>7s} " + " ".join(f"{group:>13s}" for group in shown)
          + f" {'total mW':>9s} {'share':>6s}")
    for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
        row = table[unit]
        unit_total = sum(row.values())
        print(f"{unit:{width}s} {counts[unit]:7d} " + " ".join(f"{row[group]:13.3f}" for group in shown)
              + f" {unit_total:9.3f} {100 * unit_total / total:5.1f}%")
    print(f"{'total':{width}s} {len(instances):7d} " + " ".join(f"{group_totals[group]:13.3f}" for group in shown)
          + f" {total:9.3f} {100.0:5.1f}%")
    print()
    say("by kind: " + ", ".join(f"{part} {value:.3f} mW" for part, value in parts.items()))
    if others:
        say("other top-level cells by name stem: "
            + ", ".join(f"{stem} {count}" for stem, count in sorted(others.items(), key=lambda item: -item[1])[:12]))

    # Compare with the sign-off's figures
    report = args.report
    if report is None and os.path.isfile(os.path.join(args.folder, "..", "report.json")):
        report = os.path.join(args.folder, "..", "report.json")
    if report is None:
        say("no report.json given or found, so the totals were not compared with the sign-off's figures")
        return
    figures = read_figures(report)
    mismatched = []
    for key, value in [("power_mw", total)] + [(f"{group}_power_mw", group_totals[group]) for group in GROUPS] \
            + [(f"{part}_power_mw", parts[part]) for part in ("internal", "switching", "leakage")]:
        if key not in figures:
            say(f"{key}: not in the report")
            continue
        verdict = "agrees" if abs(figures[key] - value) <= TOLERANCE_MW else "DIFFERS"
        say(f"{key}: sign-off {figures[key]:.3f}, here {value:.3f}, {verdict}")
        if verdict != "agrees":
            mismatched.append(key)
    if mismatched:
        fail(f"the totals differ from the sign-off's in {', '.join(mismatched)}")
    say("every total agrees with the sign-off's figures")


if __name__ == "__main__":
    main()
