#!/usr/bin/env python3
"""Cell counts and areas per unit of a hierarchical Yosys netlist."""

import argparse
import collections
import glob
import gzip
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "parameter", "localparam"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")


def read_areas(paths):
    areas = {}
    for pattern in paths:
        for path in glob.glob(pattern):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                cell = None
                for line in handle:
                    found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if found:
                        cell = found.group(1)
                        continue
                    found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                    if found and cell and cell not in areas:
                        areas[cell] = float(found.group(1))
    return areas


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\s*module\s+(\\\S+|[\w$]+)", line)
            if found:
                current = found.group(1).lstrip("\\")
                modules[current] = []
                continue
            if re.match(r"^\s*endmodule", line):
                current = None
                continue
            if current is None:
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                modules[current].append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
    return modules


def unit_name(module):
    # Slang and Yosys add the parameters or the instance path after '$'.
    return re.split(r"[$#(]", module)[0].lstrip("\\")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="t2_demap")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--out")
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    areas = read_areas(args.liberty)
    if args.top not in modules:
        sys.exit(f"error: top module {args.top} not found in {args.netlist}")

    # flattened totals of every module
    totals = {}

    def total(module):
        if module in totals:
            return totals[module]
        cells, area, flops = 0, 0.0, 0
        for kind, _ in modules[module]:
            if kind in modules:
                child = total(kind)
                cells, area, flops = cells + child[0], area + child[1], flops + child[2]
            else:
                cells += 1
                area += areas.get(kind, 0.0)
                flops += kind.startswith(("DFF", "SDF"))
        totals[module] = (cells, area, flops)
        return totals[module]

    # every instance of every module in the tree
    counts = collections.Counter()

    def walk(module):
        for kind, _ in modules[module]:
            if kind in modules:
                counts[kind] += 1
                walk(kind)

    walk(args.top)
    top_cells, top_area, top_flops = total(args.top)

    units = collections.defaultdict(lambda: [0, 0, 0.0, 0, 0])
    for module, number in counts.items():
        own = [kind for kind, _ in modules[module] if kind not in modules]
        cells, area, flops = total(module)
        row = units[unit_name(module)]
        row[0] += number
        row[1] += number * cells
        row[2] += number * area
        row[3] += number * flops
        row[4] += number * len(own)
    glue = [kind for kind, _ in modules[args.top] if kind not in modules]

    lines = [f"netlist {args.netlist}", ""]
    lines.append(f"{'unit':<16}{'instances':>10}{'cells':>10}{'own cells':>11}{'flops':>8}{'area um2':>11}")
    for name, (number, cells, area, flops, own) in sorted(units.items(), key=lambda item: -item[1][1]):
        lines.append(f"{name:<16}{number:>10}{cells:>10}{own:>11}{flops:>8}{area:>11.1f}")
    lines.append(f"{'top glue':<16}{1:>10}{len(glue):>10}{len(glue):>11}{'':>8}{sum(areas.get(kind, 0.0) for kind in glue):>11.1f}")
    lines.append(f"{'total':<16}{'':>10}{top_cells:>10}{'':>11}{top_flops:>8}{top_area:>11.1f}")
    lines.append("")
    lines.append("cells and area include submodules; own cells excludes them; area includes macros")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
