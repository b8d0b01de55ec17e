#!/usr/bin/env python3
# ============================================================================
# count_cells.py : logic cells and registers by unit
# ============================================================================

import argparse
import collections
import re
import sys

MODULE = re.compile(r"^module\s+\\?([^\s(]+)")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_[LRS]L?|fakeram_\w+)\s+\\?\S+\s*\(")

BUFFER = re.compile(r"^(BUF|HB\d)")
TIE = re.compile(r"^TIE(HI|LO)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
MACRO = re.compile(r"^fakeram_")


def unit_of(module, top):
    if module == top:
        return "top level"
    match = re.search(r"\$" + re.escape(top) + r"\.(\w+)", module)
    if match is None:
        sys.exit(f"count_cells: module {module} belongs to no unit")
    unit = match.group(1)
    return re.sub(r"\d+$", "*", unit) if unit.startswith("u_bank") else unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="arequipa_agc")
    args = parser.parse_args()

    counts = collections.defaultdict(collections.Counter)
    module = None
    with open(args.netlist) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                module = match.group(1)
                continue
            match = INSTANCE.match(line)
            if match is None:
                continue
            if module is None:
                sys.exit("count_cells: cell outside a module")
            master = match.group(1)
            unit = unit_of(module, args.top)
            if MACRO.match(master):
                counts[unit]["macros"] += 1
                continue
            counts[unit]["cells"] += 1
            if BUFFER.match(master) or TIE.match(master):
                counts[unit]["buffers and ties"] += 1
            else:
                counts[unit]["logic"] += 1
            if REGISTER.match(master):
                counts[unit]["registers"] += 1

    if not counts:
        sys.exit("count_cells: no cell found")

    columns = ("cells", "logic", "registers", "macros")
    print(f"{'unit':<16}" + "".join(f"{name:>11}" for name in columns))
    total = collections.Counter()
    for unit in sorted(counts, key=lambda name: -counts[name]["cells"]):
        total.update(counts[unit])
        print(f"{unit:<16}" + "".join(f"{counts[unit][name]:>11,}" for name in columns))
    print(f"{'total':<16}" + "".join(f"{total[name]:>11,}" for name in columns))


if __name__ == "__main__":
    main()
