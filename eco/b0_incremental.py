#!/usr/bin/env python3
"""Incremental B0 synthesis"""

import argparse
import hashlib
import json
import re
import sys

sys.setrecursionlimit(1000000)

COARSE_SEQ = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff",
              "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr")
COARSE_MEM = ("$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2",
              "$meminit", "$meminit_v2")
FLOP_PREFIX = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
GATE_PREFIX = ("ICG",)


def sha(value):
    return hashlib.sha1(repr(value).encode()).hexdigest()


def bit_names(mod):
    """Every name of each bit, public names first: 'wire[i]', or 'wire' if one bit wide."""
    names = {}
    nets = sorted(mod["netnames"].items(), key=lambda kv: (kv[1].get("hide_name", 0), kv[0]))
    for name, net in nets:
        for i, b in enumerate(net["bits"]):
            if isinstance(b, int):
                names.setdefault(b, []).append(name if len(net["bits"]) == 1 else "%s[%d]" % (name, i))
    return names


def port_key(name, bits, i):
    return name if len(bits) == 1 else "%s[%d]" % (name, i)


def drivers(mod):
    drv = {}
    for cname, cell in mod["cells"].items():
        dirs = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if dirs.get(pin) == "output":
                for i, b in enumerate(bits):
                    if isinstance(b, int):
                        drv[b] = (cname, pin, i)
    for pname, port in mod["ports"].items():
        if port["direction"] == "input":
            for i, b in enumerate(port["bits"]):
                drv[b] = ("<port>", pname, i)
    return drv


def coarse_points(mods, mname):
    """Hash of each point's cone in the elaborated design.

    Keys: ('reg', 'name[i]') for a register bit (D and every control input),
    ('out', 'port[i]') for an output port bit, ('inst', instance, pin, i) for an
    input bit of a sub-module or macro instance.
    """
    mod = mods[mname]
    cells = mod["cells"]
    drv = drivers(mod)
    names = bit_names(mod)
    cell_memo, bit_memo = {}, {}

    def boundary(cell):
        t = cell["type"]
        return t in COARSE_SEQ or t in COARSE_MEM or not t.startswith("$")

    def bit_hash(b):
        if not isinstance(b, int):
            return "const:" + b
        if b in bit_memo:
            return bit_memo[b]
        d = drv.get(b)
        if d is None:
            h = "undriven"
        elif d[0] == "<port>":
            h = "port:%s:%d" % (d[1], d[2])
        elif boundary(cells[d[0]]):
            h = "leaf:" + names.get(b, ["?"])[0]
        else:
            h = sha((cell_hash(d[0]), d[1], d[2]))
        bit_memo[b] = h
        return h

    def cell_hash(cname):
        if cname not in cell_memo:
            cell = cells[cname]
            ins = [(p, [bit_hash(x) for x in bits]) for p, bits in sorted(cell["connections"].items())
                   if cell["port_directions"].get(p) != "output"]
            cell_memo[cname] = sha((cell["type"], sorted(cell["parameters"].items()), ins))
        return cell_memo[cname]

    points = {}
    for cname, cell in cells.items():
        t = cell["type"]
        if t in COARSE_SEQ:
            control = [(p, [bit_hash(x) for x in bits]) for p, bits in sorted(cell["connections"].items())
                       if p not in ("D", "Q")]
            for i, b in enumerate(cell["connections"]["Q"]):
                value = sha((t, sorted(cell["parameters"].items()), bit_hash(cell["connections"]["D"][i]), control))
                for name in names.get(b, ["?"]):
                    points[("reg", name)] = value
        elif not t.startswith("$"):
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) != "output":
                    for i, b in enumerate(bits):
                        points[("inst", cname, pin, i)] = bit_hash(b)
    for pname, port in mod["ports"].items():
        if port["direction"] == "output":
            for i, b in enumerate(port["bits"]):
                points[("out", port_key(pname, port["bits"], i))] = bit_hash(b)
    return points


class Mapped:
    """One module of a mapped netlist, with its drivers and cell kinds."""

    def __init__(self, mods, mname):
        self.mods = mods
        self.mod = mods[mname]
        self.cells = self.mod["cells"]
        self.drv = drivers(self.mod)
        self.flops = {}
        for cname, cell in self.cells.items():
            if self.kind(cell) == "flop":
                self.flops[re.sub(r"\$_.*$", "", cname)] = cname

    def kind(self, cell):
        t = cell["type"]
        if t in self.mods and not self.mods[t].get("attributes", {}).get("blackbox"):
            return "inst"
        if t.startswith(FLOP_PREFIX):
            return "flop"
        if t.startswith(GATE_PREFIX):
            return "gate"
        if t in self.mods and self.mods[t].get("attributes", {}).get("blackbox") and \
                not any(d == "input" for d in cell.get("port_directions", {}).values()):
            return "comb"  # tie cells
        if t.startswith("fakeregfile"):
            return "inst"
        return "comb"

    def leaf_key(self, b):
        """Name of a cone leaf, the same in A0 and B0; None where the bit is not a leaf."""
        if not isinstance(b, int):
            return ("const", b)
        d = self.drv.get(b)
        if d is None:
            return ("undriven",)
        if d[0] == "<port>":
            return ("port", d[1], d[2])
        cell = self.cells[d[0]]
        k = self.kind(cell)
        if k == "flop":
            return ("flop", re.sub(r"\$_.*$", "", d[0]), cell["type"], d[1], d[2])
        if k == "inst":
            return ("inst", d[0], d[1], d[2])
        if k == "gate":
            return ("gate", d[0], d[1], d[2])
        return None

    def cone_hash(self, b, memo):
        key = self.leaf_key(b)
        if key is not None:
            return sha(key)
        if b in memo:
            return memo[b]
        cname, pin, i = self.drv[b]
        cell = self.cells[cname]
        ins = [(p, [self.cone_hash(x, memo) for x in bits]) for p, bits in sorted(cell["connections"].items())
               if cell["port_directions"].get(p) != "output"]
        memo[b] = sha((cell["type"], pin, i, ins))
        return memo[b]

    def clocking(self, flop, memo):
        """How a flop is clocked: a port bit, or a clock gate's inputs by their cone hashes."""
        b = self.cells[flop]["connections"]["CLK"][0]
        key = self.leaf_key(b)
        if key is not None and key[0] == "port":
            return key
        d = self.drv.get(b)
        if d is None or self.kind(self.cells[d[0]]) != "gate":
            return ("other", flop)
        gate = self.cells[d[0]]
        return ("gate", gate["type"], [(p, self.cone_hash(bits[0], memo)) for p, bits in sorted(gate["connections"].items())
                                       if gate["port_directions"].get(p) != "output"])


def merge_module(mname, coarse_a, coarse_b, map_a, map_b, next_bit, report):
    """Put A0's cones back into B0's module wherever the point is unchanged."""
    a, b = map_a, map_b
    memo_a, memo_b = {}, {}
    copies = {}      # A0 bit -> merged bit
    new_cells = {}
    stats = {"kept": 0, "fresh": 0, "refused": 0, "copied": 0}
    refused = []
    fresh = []

    # Leaves of A0 mapped onto B0 bits
    leaf_b = {}
    for bit in list(b.drv):
        key = b.leaf_key(bit)
        if key is not None and key[0] in ("port", "flop", "inst", "gate"):
            leaf_b[key] = bit

    def translate(bit):
        """The merged bit for an A0 bit, copying A0's cells as needed; None if a leaf has no B0 twin."""
        if not isinstance(bit, int):
            return bit
        if bit in copies:
            return copies[bit]
        key = a.leaf_key(bit)
        if key is not None:
            if key[0] in ("port", "flop", "inst", "gate") and key in leaf_b:
                copies[bit] = leaf_b[key]
                return copies[bit]
            return None
        cname, _, _ = a.drv[bit]
        cell = a.cells[cname]
        conns = {}
        for p, bits in cell["connections"].items():
            if cell["port_directions"].get(p) != "output":
                ins = [translate(x) for x in bits]
                if any(x is None for x in ins):
                    copies[bit] = None
                    return None
                conns[p] = ins
        for p, bits in cell["connections"].items():
            if cell["port_directions"].get(p) == "output":
                out = []
                for x in bits:
                    if isinstance(x, int):
                        copies[x] = next_bit[0]
                        next_bit[0] += 1
                        out.append(copies[x])
                    else:
                        out.append(x)
                conns[p] = out
        new_cells["a0$" + cname] = {"hide_name": 1, "type": cell["type"], "parameters": cell.get("parameters", {}),
                                    "attributes": {}, "port_directions": cell["port_directions"],
                                    "connections": conns}
        stats["copied"] += 1
        return copies[bit]

    def unchanged(key):
        return key in coarse_a and key in coarse_b and coarse_a[key] == coarse_b[key]

    rewires = []  # (kind, target, pin or index, merged bit)

    # Flop D pins
    for name, fb in sorted(b.flops.items()):
        point = ("reg", name)
        if not unchanged(point):
            stats["fresh"] += 1
            fresh.append(name)
            continue
        fa = a.flops.get(name)
        why = None
        if fa is None or a.cells[fa]["type"] != b.cells[fb]["type"]:
            why = "no A0 flop of the same cell"
        elif a.clocking(fa, memo_a) != b.clocking(fb, memo_b):
            why = "clocked another way"
        else:
            merged = translate(a.cells[fa]["connections"]["D"][0])
            if merged is None:
                why = "a leaf of the A0 cone has no B0 twin"
            else:
                rewires.append(("cell", fb, "D", 0, merged))
                stats["kept"] += 1
        if why:
            stats["refused"] += 1
            refused.append("%s: %s" % (name, why))

    # Output ports
    for pname, port in sorted(b.mod["ports"].items()):
        if port["direction"] != "output" or pname not in a.mod["ports"]:
            continue
        for i in range(len(port["bits"])):
            point = ("out", port_key(pname, port["bits"], i))
            if not unchanged(point):
                stats["fresh"] += 1
                fresh.append("output " + point[1])
                continue
            merged = translate(a.mod["ports"][pname]["bits"][i])
            if merged is None:
                stats["refused"] += 1
                refused.append("%s: a leaf of the A0 cone has no B0 twin" % point[1])
                continue
            rewires.append(("port", pname, None, i, merged))
            stats["kept"] += 1

    # Input pins of sub-module and macro instances
    for cname, cell in sorted(b.cells.items()):
        if b.kind(cell) != "inst" or cname not in a.cells:
            continue
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"].get(pin) == "output":
                continue
            for i in range(len(bits)):
                point = ("inst", cname, pin, i)
                if not unchanged(point) or pin not in a.cells[cname]["connections"]:
                    stats["fresh"] += 1
                    fresh.append("%s.%s[%d]" % (cname, pin, i))
                    continue
                merged = translate(a.cells[cname]["connections"][pin][i])
                if merged is None:
                    stats["refused"] += 1
                    refused.append("%s.%s[%d]: a leaf of the A0 cone has no B0 twin" % (cname, pin, i))
                    continue
                rewires.append(("cell", cname, pin, i, merged))
                stats["kept"] += 1

    mod = b.mod
    for kind, target, pin, i, merged in rewires:
        if kind == "cell":
            mod["cells"][target]["connections"][pin][i] = merged
        else:
            mod["ports"][target]["bits"][i] = merged
            mod["netnames"][target]["bits"][i] = merged
    mod["cells"].update(new_cells)
    for a_bit, m_bit in copies.items():
        if isinstance(m_bit, int) and m_bit >= next_bit[1]:
            mod["netnames"]["a0$%d" % a_bit] = {"hide_name": 1, "bits": [m_bit], "attributes": {}}

    # Drop the fresh cells that now drive nothing
    removed = 0
    while True:
        merged_b = Mapped(b.mods, mname)
        used = set()
        for cell in mod["cells"].values():
            for p, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(p) != "output":
                    used.update(x for x in bits if isinstance(x, int))
        for port in mod["ports"].values():
            if port["direction"] == "output":
                used.update(x for x in port["bits"] if isinstance(x, int))
        dead = [cname for cname, cell in mod["cells"].items()
                if merged_b.kind(cell) == "comb" and not cell.get("attributes", {}).get("keep")
                and not any(x in used for p, bits in cell["connections"].items()
                            if cell["port_directions"].get(p) == "output" for x in bits)]
        if not dead:
            break
        for cname in dead:
            del mod["cells"][cname]
        removed += len(dead)
    stats["removed"] = removed
    report.append("%s: %d points kept from A0, %d fresh, %d refused; %d A0 cells copied, %d fresh cells dropped"
                  % (mname, stats["kept"], stats["fresh"], stats["refused"], stats["copied"], removed))
    report.extend("    fresh " + f for f in fresh[:50])
    if len(fresh) > 50:
        report.append("    ... %d more fresh" % (len(fresh) - 50))
    report.extend("    refused " + r for r in refused[:50])
    if len(refused) > 50:
        report.append("    ... %d more refused" % (len(refused) - 50))
    return stats


def main():
    parser = argparse.ArgumentParser(description="Keep A0's mapped cones wherever B0 leaves the elaborated RTL alone")
    parser.add_argument("--a0-rtl", required=True, help="JSON of the elaborated A0 design")
    parser.add_argument("--b0-rtl", required=True, help="JSON of the elaborated B0 design")
    parser.add_argument("--a0-netlist", required=True, help="JSON of the A0 synthesis netlist")
    parser.add_argument("--b0-netlist", required=True, help="JSON of the fresh B0 synthesis netlist")
    parser.add_argument("--out", required=True, help="merged netlist, JSON")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rtl_a = json.load(open(args.a0_rtl))["modules"]
    rtl_b = json.load(open(args.b0_rtl))["modules"]
    net_a = json.load(open(args.a0_netlist))
    net_b = json.load(open(args.b0_netlist))
    mods_a, mods_b = net_a["modules"], net_b["modules"]

    top = max(x for m in mods_b.values() for p in m["ports"].values() for x in p["bits"] if isinstance(x, int))
    top = max(top, max(x for m in mods_b.values() for c in m["cells"].values()
                       for bits in c["connections"].values() for x in bits if isinstance(x, int)))
    next_bit = [top + 1, top + 1]

    report = ["Incremental B0 synthesis: A0 cones kept where the elaborated RTL is unchanged", ""]
    total = {"kept": 0, "fresh": 0, "refused": 0, "copied": 0, "removed": 0}
    designs = [m for m, v in mods_b.items() if not v.get("attributes", {}).get("blackbox")]
    for mname in sorted(designs):
        if mname not in mods_a or mname not in rtl_a or mname not in rtl_b:
            report.append("%s: not in both designs, fresh" % mname)
            continue
        stats = merge_module(mname, coarse_points(rtl_a, mname), coarse_points(rtl_b, mname),
                             Mapped(mods_a, mname), Mapped(mods_b, mname), next_bit, report)
        for k in total:
            total[k] += stats[k]
    report.append("")
    report.append("total: %d points kept from A0, %d fresh, %d refused; %d A0 cells copied, %d fresh cells dropped"
                  % (total["kept"], total["fresh"], total["refused"], total["copied"], total["removed"]))
    # Library cells come back from Liberty when yosys reads the result
    for mname in [m for m, v in mods_b.items() if v.get("attributes", {}).get("blackbox")]:
        del mods_b[mname]
    json.dump(net_b, open(args.out, "w"))
    open(args.report, "w").write("\n".join(report) + "\n")
    print(report[-1])


if __name__ == "__main__":
    main()
