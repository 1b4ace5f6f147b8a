#!/usr/bin/env python3
"""Cells by unit"""

import argparse
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_\S+)$")
CHILD = re.compile(r"^\s+(\d+)\s+-\s{3}(\S+)$")
MODULE = re.compile(r"^=== (.+) ===$")


def unit_of(module):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module)


def main():
    parser = argparse.ArgumentParser(description="Count the standard cells of each unit in a synthesis log whose "
                                     "units were kept apart.")
    parser.add_argument("log", help="log of the synthesis with the units kept")
    parser.add_argument("--top", default="sqs")
    args = parser.parse_args()

    # read each module's own cells and the instances of kept modules inside it
    cells = defaultdict(lambda: [0, 0.0])
    children = defaultdict(dict)
    module = None
    with open(args.log) as log:
        for line in log:
            line = line.rstrip("\n")
            found = MODULE.match(line)
            if found:
                module = None if found.group(1) == "design hierarchy" else found.group(1)
                continue
            if module is None:
                continue
            found = CELL.match(line)
            if found:
                cells[module][0] += int(found.group(1))
                cells[module][1] += float(found.group(2))
                continue
            found = CHILD.match(line)
            if found:
                children[module][found.group(2)] = int(found.group(1))
    if args.top not in cells:
        sys.exit(f"FAIL no cell counts for {args.top} in {args.log}")

    # add the instances up by unit, the top's own cells as glue
    units = defaultdict(lambda: [0, 0, 0.0])

    def add(name, times):
        unit = unit_of(name) if name != args.top else "glue at the top"
        units[unit][0] += times
        units[unit][1] += times * cells[name][0]
        units[unit][2] += times * cells[name][1]
        for child, count in children[name].items():
            if child not in cells:
                sys.exit(f"FAIL no cell counts for {child} in {args.log}")
            add(child, times * count)

    add(args.top, 1)
    total = sum(unit[1] for unit in units.values())
    area = sum(unit[2] for unit in units.values())
    print(f"{'unit':<18} {'instances':>9} {'cells':>8} {'area um2':>10} {'share':>6}")
    for unit, (count, number, size) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:<18} {count:>9} {number:>8} {size:>10.1f} {100.0 * number / total:>5.1f}%")
    print(f"{'total':<18} {'':>9} {total:>8} {area:>10.1f}")


if __name__ == "__main__":
    main()
