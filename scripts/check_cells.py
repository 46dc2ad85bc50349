#!/usr/bin/env python3
"""Netlist cell check"""

import argparse
import collections
import json
import os
import re
import sys

SLVT_SHARE_CAP = 0.28
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TOKEN = re.compile(r"\\\S+|\"[^\"]*\"|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def fail(message):
    print(f"check_cells: error: {message}", file=sys.stderr)
    sys.exit(1)


def statements(text, path):
    """Yield (line, tokens) for every statement of a structural netlist."""
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    current = []
    start = None
    for number, line in enumerate(text.split("\n"), 1):
        for match in TOKEN.finditer(line):
            word = match.group(0)
            if start is None:
                start = number
            if word == "endmodule" and not current:
                yield number, [word]
                start = None
            elif word == ";":
                yield start, current
                current = []
                start = None
            else:
                current.append(word)
    if current:
        fail(f"{path}: statement from line {start} never ends")


def parse_netlist(path):
    """Return {module: [(cell type, instance name)]}."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for line, words in statements(text, path):
        head = words[0]
        if head == "module":
            if module is not None:
                fail(f"{path}:{line}: module {words[1]} starts inside {module}")
            module = words[1].lstrip("\\")
            modules[module] = []
        elif module is None:
            fail(f"{path}:{line}: statement outside a module: {' '.join(words[:6])}")
        elif head == "endmodule":
            module = None
        elif head in DECLARATIONS or head == "assign":
            continue
        elif len(words) >= 3 and re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$", head):
            index = 1
            if words[1] == "#":
                depth = 0
                for index in range(2, len(words)):
                    depth += {"(": 1, ")": -1}.get(words[index], 0)
                    if depth == 0:
                        break
                index += 1
            if index + 1 >= len(words) or words[index + 1] != "(" or words[-1] != ")":
                fail(f"{path}:{line}: unparsed statement: {' '.join(words[:8])}")
            modules[module].append((head.lstrip("\\"), words[index]))
        else:
            fail(f"{path}:{line}: unparsed statement: {' '.join(words[:8])}")
    if module is not None:
        fail(f"{path}: module {module} has no endmodule")
    if not modules:
        fail(f"{path}: no module found")
    return modules


def leaf_counts(modules, top):
    """Count leaf cells of the flattened top."""
    counts = collections.Counter()

    def walk(name, factor, trail):
        if name in trail:
            fail(f"module {name} instantiates itself")
        for cell, _ in modules[name]:
            if cell in modules:
                walk(cell, factor, trail | {name})
            else:
                counts[cell] += factor

    walk(top, 1, frozenset())
    return counts


def write_list(path, netlist, top, counts, library, macros, refused, flavors, total, share):
    """Write every cell master of the netlist with its count, flavour and drive, then the totals."""
    rows = []
    for cell in sorted(counts):
        entry = library.get(cell, {})
        if cell in macros:
            flavor, kind, drive = "macro", "macro", "-"
        else:
            flavor = entry.get("flavor", "unknown")
            kind = entry.get("kind", "unknown")
            drive = entry.get("drive") or "-"
        verdict = "refused" if cell in refused else "approved"
        rows.append((cell, counts[cell], flavor, drive, kind, verdict))
    width = max(len(row[0]) for row in rows)
    lines = [f"# {top} cell list, written by scripts/check_cells.py from {netlist}",
             f"{'cell':{width}}  {'count':>7}  {'flavour':7}  {'drive':>5}  {'kind':13}  verdict"]
    lines += [f"{cell:{width}}  {count:7}  {flavor:7}  {drive:>5}  {kind:13}  {verdict}"
              for cell, count, flavor, drive, kind, verdict in rows]
    physical = sum(count for cell, count in counts.items() if cell not in macros and PHYSICAL.match(cell))
    macro_count = sum(count for cell, count in counts.items() if cell in macros)
    lines += ["", f"{'flavour':7}  {'logic cells':>11}  share"]
    lines += [f"{flavor:7}  {flavors[flavor]:11}  {flavors[flavor] / total:6.1%}"
              for flavor in ("RVT", "LVT", "SLVT", "other") if flavors[flavor]]
    lines += [f"{'total':7}  {total:11}",
              "",
              f"cell masters {len(counts)}",
              f"logic cells {total}",
              f"physical-only cells (fill, tap, decap) {physical}",
              f"macros {macro_count}",
              f"SLVT share of logic cells {share:.2%}, cap {SLVT_SHARE_CAP:.0%}",
              f"cells outside the approved set {sum(refused.values())}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--approved", required=True, help="approved_cells.txt")
    parser.add_argument("--table", help="cells.tsv, for the reason that each refused cell was refused")
    parser.add_argument("--design", help="design.json, whose macros are allowed")
    parser.add_argument("--top", help="top module; default: the one that no other module instantiates")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--list", help="write the cell list of the netlist to this file (needs --table)")
    args = parser.parse_args()

    for path in (args.netlist, args.approved, args.table, args.design):
        if path and not os.path.isfile(path):
            fail(f"missing file {path}")

    # Load the approved set and the macros
    with open(args.approved) as handle:
        approved = {line.strip() for line in handle if line.strip()}
    if not approved:
        fail(f"{args.approved} is empty")
    reasons = {}
    library = {}
    if args.list and not args.table:
        fail("--list needs --table for the flavour and drive of each cell")
    if args.table:
        with open(args.table) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:1] != ["cell"] or "verdict" not in header:
                fail(f"{args.table} has no cell and verdict columns")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                reasons[fields[0]] = fields[header.index("verdict")]
                library[fields[0]] = dict(zip(header, fields))
    macros = set()
    if args.design:
        with open(args.design) as handle:
            macros = set(json.load(handle).get("macros") or [])

    # Flatten the netlist to leaf cells
    print(f"check_cells: reading {args.netlist}")
    modules = parse_netlist(args.netlist)
    if args.top:
        top = args.top
        if top not in modules:
            fail(f"top module {top} is not in {args.netlist}")
    else:
        used = {cell for instances in modules.values() for cell, _ in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            fail(f"cannot tell the top module among {tops}: give --top")
        top = tops[0]
    counts = leaf_counts(modules, top)
    print(f"check_cells: top {top}, {sum(counts.values())} leaf instances of {len(counts)} cell types")

    # Report every cell outside the approved set
    refused = {cell: count for cell, count in counts.items() if cell not in approved and cell not in macros}
    for cell in sorted(refused):
        reason = reasons.get(cell, "not an approved cell")
        print(f"check_cells: REFUSED {cell}: {refused[cell]} instances ({reason})")

    # Report the SLVT share of the logic instances
    logic = {cell: count for cell, count in counts.items() if cell not in macros and not PHYSICAL.match(cell)}
    total = sum(logic.values())
    flavors = collections.Counter()
    for cell, count in logic.items():
        suffix = cell.rsplit("_", 1)[-1] if "_ASAP7_75t_" in cell else "other"
        flavors[{"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(suffix, "other")] += count
    if total == 0:
        fail("the netlist has no logic instance")
    share = flavors["SLVT"] / total
    for flavor in ("RVT", "LVT", "SLVT", "other"):
        if flavors[flavor]:
            print(f"check_cells: {flavor:5} {flavors[flavor]:7} instances, {flavors[flavor] / total:6.1%}")
    macro_count = sum(count for cell, count in counts.items() if cell in macros)
    print(f"check_cells: {total} logic instances, {macro_count} macros")
    verdict_share = "over" if share > SLVT_SHARE_CAP else "within"
    print(f"check_cells: SLVT share {share:.1%}, {verdict_share} the cap of {SLVT_SHARE_CAP:.0%}")

    lines = [f"netlist\t{args.netlist}", f"logic_instances\t{total}", f"macros\t{macro_count}",
             f"slvt_share_pct\t{100 * share:.2f}", f"refused_cells\t{sum(refused.values())}"]
    lines += [f"refused\t{cell}\t{refused[cell]}" for cell in sorted(refused)]
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if args.list:
        write_list(args.list, args.netlist, top, counts, library, macros, refused, flavors, total, share)
        print(f"check_cells: wrote the cell list to {args.list}")

    if refused or share > SLVT_SHARE_CAP:
        print(f"check_cells: FAIL, {sum(refused.values())} instances outside the approved set, SLVT share {share:.1%}")
        sys.exit(1)
    print("check_cells: PASS")


if __name__ == "__main__":
    main()
