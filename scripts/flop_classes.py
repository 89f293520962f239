#!/usr/bin/env python3
"""Flop classes of the synthesized netlist"""

import argparse
import os
import re
import sys
from collections import defaultdict

DEFAULT_NETLIST = "build/flow/results/asap7/hru/base/1_2_yosys.v"
TOP = "hru"

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\(\*.*?\*\))|(\\\S+)|([A-Za-z_][\w$]*)"
                   r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{},;:.=#\-+?~&|^!<>*/%])|(.)", re.S)
SOURCE = re.compile(r'src\s*=\s*"rtl/([\w.]+\.sv):(\d+)')
FLOP = re.compile(r"^(ASYNC_DFF|DFF|SDF)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
YOSYS_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")

# Register classes
# Each entry is (unit, pattern on the register path below the unit, field,
# when it loads). The patterns follow the RTL's register names, and the names
# that synthesis gave to merged or renamed registers: the entry table's
# pending_hash and branches flops carry the names of the select mux columns
# that read them (hash_bit[b].column[i], branch_bit[b].column[i]).
EVERY = "every cycle"
CLASSES = [
    ("u_age_matrix", r"row\[\d+\]\.column\[\d+\]\.older", "pair order", "allocation of either entry of the pair"),
    ("u_age_matrix", r"pending_band\[\d+\]", "qualified mispredict, band copies", EVERY),
    ("u_age_matrix", r"pending_select\[\d+\]", "qualified mispredict, select copy", EVERY),
    ("u_entry_table", r"valid\[\d+\]", "valid", EVERY),
    ("u_entry_table", r"branch_bit\[\d+\]\.column\[\d+\]|branches\[\d+\]", "branches", "allocation"),
    ("u_entry_table", r"live\[\d+\]", "live slots", "allocation or select"),
    ("u_entry_table", r"resolved\[\d+\]", "resolved slots", "allocation, resolution or select"),
    ("u_entry_table", r"pending_slot\[\d+\]|pending_taken\[\d+\]|hash_bit\[\d+\]\.column\[\d+\]|pending_hash\[\d+\]",
     "held mispredict (slot, taken, hash)", EVERY),
    ("u_entry_table", r"select_(valid|id|slot|taken|hash|branches)(\[\d+\])?", "select registers", EVERY),
    ("u_entry_table", r"squash_(valid|block|slot|mask)(\[\d+\])?", "squash port", EVERY),
    ("u_alloc", r"pending_(snapshot|repair)\[\d+\]", "allocation data port register", EVERY),
    ("u_alloc", r"pending_(id|slots)\[\d+\]", "allocation id and slots", EVERY),
    ("u_alloc", r"pending|alloc_block\[\d+\]|alloc_ready", "allocation control and offer", EVERY),
    ("u_intake", r"port_(valid|block|slot|mispredict|taken|hash)\[\d+\]", "resolve port registers", EVERY),
    ("u_intake", r"resolve_ready\[\d+\]", "resolve ready", EVERY),
    ("u_restore_out", r"context_(id|slot|taken|hash|branches)(\[\d+\])?", "context of the select", EVERY),
    ("u_restore_out", r"restore_start|restore_valid|repair_valid", "restore flags", EVERY),
    ("u_restore_out", r"gen_gate\[\d+\]\.(start|held)_copy", "clock gate start copies", EVERY),
    ("u_restore_out", r"restore_(block|slot|folds|path|head)(\[\d+\])?", "restore output groups",
     "clock gate: start, then clear"),
    ("u_restore_out", r"repair_(taken|target_hash|ras_pointer|ras_top|loop_valid|loop_index|loop_count"
     r"|provider|alternate|provider_index)(\[\d+\])?", "repair output groups", "clock gate: start, then clear"),
    ("u_regs", r"(alloc|resolve|mispredict|restore|squash|stall)_counter\[\d+\]", "event counters",
     "count enable"),
    ("u_regs", r"(alloc|stall|restore|resolve|mispredict|squash)_event(\[\d+\])?|squash_sum\[\d+\]",
     "event samples and squash sum", EVERY),
    ("u_regs", r"status_(ready|busy|valid|count)(\[\d+\])?", "status samples", EVERY),
    ("u_regs", r"core_rdata\[\d+\]", "read data, core side", "register access (clock gate)"),
    ("u_regs", r"count_enable", "control register", "control write"),
    ("u_regs", r"core_acknowledge|(handshake|core)_(settle|settled_n)", "handshake, core side", EVERY),
    ("u_regs", r"front_(state|request)(\[\d+\])?|reg_ack|reg_rdata\[\d+\]", "handshake, register side",
     "register handshake"),
    ("u_regs", r"hold_(write|addr|wdata)(\[\d+\])?", "held access", "register request"),
    ("u_regs", r"u_(request|acknowledge)_sync/(stage_one|q)", "synchronisers", EVERY),
    ("u_regs", r"u_handshake_reset_sync/(stage_one|reset_n)", "reset synchroniser", EVERY),
    ("u_core_reset_sync", r"stage_one|reset_n", "reset synchroniser", EVERY),
    ("u_reg_reset_sync", r"stage_one|reset_n", "reset synchroniser", EVERY),
    ("top", r"fill_south_(valid|data\[\d+\])", "fill bus, south stage", EVERY),
    ("top", r"fill_out_(valid|data\[\d+\])", "fill bus, north stage", EVERY),
]


class ParseError(Exception):
    pass


def say(message):
    print(f"flop_classes: {message}", flush=True)


def fail(message):
    print(f"FAIL flop_classes: {message}", flush=True)
    sys.exit(1)


def tokens(text):
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ParseError(f"line {line}: cannot read '{text[position:match.start()][:40]}'")
        position = match.end()
        attribute, escaped, word, number, mark, other = match.groups()
        if other is not None:
            raise ParseError(f"line {line}: unexpected character '{other}'")
        value = attribute or escaped or word or number or mark
        if value is not None:
            yield value, line
        line += match.group(0).count("\n")
    if position != len(text):
        raise ParseError("the netlist ends inside a token")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def expression(items, start, stop):
    return "".join(clean(value) for value, _ in items[start:stop])


def parse_instance(items, module_name, source):
    # Read 'TYPE NAME ( .PIN ( expr ) , ... )'
    line = items[0][1]
    if len(items) < 4 or items[2][0] != "(" or items[-1][0] != ")":
        raise ParseError(f"line {line}: cannot read the statement '{' '.join(v for v, _ in items[:6])}' "
                         f"in module {module_name}")
    cell_type, name = clean(items[0][0]), clean(items[1][0])
    pins = {}
    index = 3
    while index < len(items) - 1:
        if items[index][0] == ",":
            index += 1
            continue
        if items[index][0] != "." or items[index + 2][0] != "(":
            raise ParseError(f"line {items[index][1]}: cannot read a pin of {name} in module {module_name}")
        pin = clean(items[index + 1][0])
        depth = 0
        end = index + 2
        while True:
            if items[end][0] == "(":
                depth += 1
            elif items[end][0] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
            if end >= len(items):
                raise ParseError(f"line {line}: unbalanced pin list of {name}")
        pins[pin] = expression(items, index + 3, end)
        index = end + 1
    return {"type": cell_type, "name": name, "pins": pins, "line": line, "source": source}


def parse(path):
    text = open(path).read()
    modules = {}
    module = None
    statement = []
    source = None
    for value, line in tokens(text):
        if value.startswith("(*"):
            found = SOURCE.search(value)
            if found:
                source = f"{found.group(1)}:{found.group(2)}"
            continue
        if module is None:
            if value == "module":
                module = {"name": None, "ports": {}, "cells": [], "assigns": [], "line": line}
                statement = []
                continue
            raise ParseError(f"line {line}: '{value}' outside a module")
        if value == "endmodule":
            if statement:
                raise ParseError(f"line {line}: statement without ';' before endmodule")
            modules[module["name"]] = module
            module = None
            continue
        if value != ";":
            statement.append((value, line))
            continue

        # Dispatch the statement
        if not statement:
            continue
        head = statement[0][0]
        if module["name"] is None:
            module["name"] = clean(head)
        elif head in ("input", "output", "inout"):
            names = [clean(v) for v, _ in statement[1:] if v not in ("[", "]", ":", ",")
                     and not re.fullmatch(r"\d+", v) and v not in ("wire", "reg", "signed")]
            for name in names:
                module["ports"][name] = head
        elif head in ("wire", "reg", "supply0", "supply1"):
            pass
        elif head == "assign":
            equals = [i for i, (v, _) in enumerate(statement) if v == "="]
            if len(equals) != 1:
                raise ParseError(f"line {statement[0][1]}: cannot read the assignment")
            module["assigns"].append((expression(statement, 1, equals[0]),
                                      expression(statement, equals[0] + 1, len(statement))))
        else:
            module["cells"].append(parse_instance(statement, module["name"], source))
        statement = []
        source = None
    if module is not None:
        raise ParseError(f"module {module['name']} has no endmodule")
    return modules


def flatten(modules):
    if TOP not in modules:
        raise ParseError(f"no module {TOP}")
    flops = []
    gates = []
    parents = {}

    # Walk the hierarchy from the top
    pending = [(TOP, "", None)]
    while pending:
        module_name, prefix, parent = pending.pop()
        parents[module_name] = parent
        for cell in modules[module_name]["cells"]:
            path = prefix + cell["name"]
            if cell["type"] in modules:
                pending.append((cell["type"], path + "/", (module_name, cell)))
            elif FLOP.match(cell["type"]):
                flops.append({"path": path, "module": module_name, "cell": cell})
            elif CLOCK_GATE.match(cell["type"]):
                gates.append({"path": path, "module": module_name, "cell": cell})
    return flops, gates, parents


def trace_clock(modules, parents, module_name, net, prefix):
    # Follow a clock pin's net up to a port of the top, through clock gates
    gated = []
    for _ in range(64):
        module = modules[module_name]
        for target, source in module["assigns"]:
            if target == net:
                net = source
        driver = None
        for cell in module["cells"]:
            for pin, connected in cell["pins"].items():
                if connected != net:
                    continue
                if cell["type"] in modules:
                    if modules[cell["type"]]["ports"].get(pin) == "output":
                        driver = ("module", cell, pin)
                elif pin in OUTPUT_PINS:
                    driver = ("cell", cell, pin)
        if driver and driver[0] == "cell":
            cell = driver[1]
            if not CLOCK_GATE.match(cell["type"]):
                return None, gated
            gated.append(prefix + cell["name"])
            net = cell["pins"].get("CLK")
            continue
        if driver and driver[0] == "module":
            cell, pin = driver[1], driver[2]
            prefix = prefix + cell["name"] + "/"
            module_name = cell["type"]
            net = pin
            continue
        if module["ports"].get(net) == "input" or module["ports"].get(net.split("[")[0]) == "input":
            parent = parents[module_name]
            if parent is None:
                return net, gated
            module_name, cell = parent
            prefix = prefix[:prefix.rstrip("/").rfind("/") + 1] if "/" in prefix.rstrip("/") else ""
            if net not in cell["pins"]:
                return None, gated
            net = cell["pins"][net]
            continue
        return None, gated
    return None, gated


def classify(flops):
    compiled = [(unit, re.compile(pattern), field, loads) for unit, pattern, field, loads in CLASSES]
    rows = defaultdict(lambda: {"flops": 0, "enable": 0, "clocks": defaultdict(int), "sources": set()})
    unclassified = []
    for flop in flops:
        path = flop["path"]
        unit, _, rest = path.partition("/") if "/" in path else ("top", "", path)
        register = YOSYS_SUFFIX.sub("", rest)
        flop["unit"], flop["register"] = unit, register
        for class_unit, pattern, field, loads in compiled:
            if class_unit == unit and pattern.fullmatch(register):
                key = (unit, field, loads)
                break
        else:
            key = (unit, "unclassified", "unknown")
            unclassified.append(path)
        row = rows[key]
        row["flops"] += 1
        row["clocks"][flop["clock"]] += 1
        row["sources"].add(flop["cell"]["source"] or "none")
        if re.search(r"\$_S?DFFC?E_", rest):
            row["enable"] += 1
    return rows, unclassified


def report(rows, unclassified, flops, gates):
    total = len(flops)
    unit_totals = defaultdict(int)
    load_totals = defaultdict(int)
    clock_totals = defaultdict(int)
    for (unit, _, loads), row in rows.items():
        unit_totals[unit] += row["flops"]
        load_totals[loads] += row["flops"]
        for name, count in row["clocks"].items():
            clock_totals[name] += count
    units = sorted(unit_totals, key=lambda unit: -unit_totals[unit])
    width = max(len(field) for _, field, _ in rows) + 1
    loads_width = max(len(loads) for _, _, loads in rows) + 1
    unit_width = max(len(unit) for unit in units) + 1

    # List the classes
    say("flops by unit and by what loads them")
    print(f"{'unit':{unit_width}s} {'class':{width}s} {'loads on':{loads_width}s} {'flops':>6s} {'enable':>6s}  "
          f"{'clock':18s} RTL")
    for unit in units:
        for (row_unit, field, loads), row in sorted(rows.items(), key=lambda item: -item[1]["flops"]):
            if row_unit != unit:
                continue
            clocks = ", ".join(f"{name} {count}" if len(row["clocks"]) > 1 else name
                               for name, count in sorted(row["clocks"].items()))
            sources = " ".join(sorted(row["sources"]))
            print(f"{unit:{unit_width}s} {field:{width}s} {loads:{loads_width}s} {row['flops']:6d} "
                  f"{row['enable']:6d}  {clocks:18s} {sources}")

    print("enable: flops that synthesis gave a load enable, a feedback mux ahead of D, so they are clocked "
          "every cycle all the same")

    # Sum by unit, load and clock
    print()
    say("flops by unit")
    for unit in units:
        print(f"{unit:{unit_width}s} {unit_totals[unit]:6d} {100.0 * unit_totals[unit] / total:6.1f}%")
    print()
    say("flops by what loads them")
    for loads, count in sorted(load_totals.items(), key=lambda item: -item[1]):
        print(f"{loads:{loads_width}s} {count:6d} {100.0 * count / total:6.1f}%")
    print()
    say("flops by clock")
    for name, count in sorted(clock_totals.items(), key=lambda item: -item[1]):
        print(f"{name:18s} {count:6d}")
    print()
    say(f"{total} flops and {len(gates)} clock gates")
    if unclassified:
        say(f"{len(unclassified)} flops unclassified:")
        for path in unclassified:
            print(f"  {path}")
    else:
        say("every flop matched a class")


def main():
    parser = argparse.ArgumentParser(description="Count the flops of the synthesized netlist by unit and load")
    parser.add_argument("netlist", nargs="?", default=DEFAULT_NETLIST)
    args = parser.parse_args()
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")

    # Read the netlist
    say(f"reading {args.netlist}")
    try:
        modules = parse(args.netlist)
        flops, gates, parents = flatten(modules)
    except (ParseError, IndexError, UnicodeDecodeError) as error:
        fail(f"cannot parse {args.netlist}: {error}")
    say(f"{len(modules)} modules, {len(flops)} flops, {len(gates)} clock gates")
    if not flops:
        fail("no flop in the netlist")

    # Find each flop's clock
    untraced = []
    cache = {}
    for flop in flops:
        cell = flop["cell"]
        if "CLK" not in cell["pins"]:
            fail(f"flop {flop['path']} has no CLK pin")
        prefix = flop["path"][:flop["path"].rfind("/") + 1] if "/" in flop["path"] else ""
        key = (flop["module"], cell["pins"]["CLK"])
        if key not in cache:
            cache[key] = trace_clock(modules, parents, flop["module"], cell["pins"]["CLK"], prefix)
        root, gated = cache[key]
        if root is None:
            flop["clock"] = "untraced"
            untraced.append(flop["path"])
        else:
            flop["clock"] = root + (" gated" if gated else "")

    rows, unclassified = classify(flops)
    report(rows, unclassified, flops, gates)
    if untraced:
        say(f"{len(untraced)} clock pins not traced to a port, such as {untraced[:3]}")


if __name__ == "__main__":
    main()
