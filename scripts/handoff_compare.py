#!/usr/bin/env python3
"""Port paths through the timing model against the routed block, and the GDS against the abstract."""

import argparse
import re
import sys


PATH_LINE = re.compile(r"^path (\S+) (setup|hold) (-?[0-9.]+) (\S+) (\S+) (\S+)$")


def read_paths(log):
    paths = {}
    with open(log) as handle:
        for line in handle:
            match = PATH_LINE.match(line.strip())
            if match:
                name, check, slack, port, far, cell = match.groups()
                paths[(name, check)] = (float(slack), port, far, cell)
    return paths


def lef_size(lef, macro):
    inside = False
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    return None


def check_gds(gds, lef, top):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds: top cells {' '.join(tops)}, {layout.cells()} cells")
    if tops != [top]:
        print(f"FAIL the GDS must have the one top cell {top}")
        return False
    box = layout.top_cell().dbbox()
    size = lef_size(lef, top)
    if size is None:
        print(f"FAIL no SIZE of {top} in {lef}")
        return False
    empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty()})
    print(f"gds: outline {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
          f"abstract {size[0]:.3f} x {size[1]:.3f} um, empty cells {' '.join(empty) or 'none'}")
    grid = layout.dbu
    if box.left != 0 or box.bottom != 0 or abs(box.width() - size[0]) > grid or abs(box.height() - size[1]) > grid:
        print("FAIL the GDS outline differs from the abstract's")
        return False
    print("PASS the GDS outline equals the abstract's")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "MODEL_LOG", "BLOCK_LOG"),
                        help="corner name, log of the model in the small top, log of the routed block")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest slack difference in ps")
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    parser.add_argument("--top", default="sqs")
    parser.add_argument("--table", help="file for the comparison table")
    arguments = parser.parse_args()

    failures = 0
    passes = 0
    rows = []
    for corner, model_log, block_log in arguments.corner:
        print(f"comparing {model_log} with {block_log}")
        model = read_paths(model_log)
        block = read_paths(block_log)
        if not model or not block:
            print(f"FAIL no port paths at {corner}")
            failures += 1
            continue
        for key in list(model) + [key for key in block if key not in model]:
            if key not in model or key not in block:
                print(f"FAIL {key[0]} {key[1]} at {corner} is missing from one side")
                failures += 1
                continue
            difference = model[key][0] - block[key][0]
            ok = abs(difference) <= arguments.tolerance
            passes += ok
            failures += not ok
            print(f"{'PASS' if ok else 'FAIL'} {corner} {key[0]} {key[1]}: model {model[key][0]:.2f}, "
                  f"block {block[key][0]:.2f}, difference {difference:+.2f} ps")
            port = model[key][1] if model[key][1] == block[key][1] else f"{model[key][1]} / {block[key][1]}"
            rows.append((corner, key[0], key[1], port, f"{block[key][2]} ({block[key][3]})",
                         f"{model[key][0]:.2f}", f"{block[key][0]:.2f}", f"{difference:+.2f}"))

    if arguments.gds:
        if check_gds(arguments.gds, arguments.lef, arguments.top):
            passes += 1
        else:
            failures += 1

    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(".. list-table::\n   :header-rows: 1\n\n")
            header = ("corner", "path", "check", "port", "block end", "model slack (ps)", "block slack (ps)",
                      "model - block (ps)")
            for row in [header] + rows:
                cells = [f"``{cell}``" if re.search(r"[\[$_]", cell) else cell for cell in row]
                handle.write("   * - " + "\n     - ".join(cells) + "\n")
        print(f"table written to {arguments.table}")

    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
