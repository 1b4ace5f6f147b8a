#!/usr/bin/env python3
"""Set back the wires of nets that an ECO route did not need to change"""

import argparse


def read_nets(path):
    """Lines of a DEF, and the lines of each entry of its NETS section by net name, in order."""
    lines = []
    nets = {}
    order = []
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            lines.append(line)
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            elif inside:
                if line.startswith("    - "):
                    name = line.split()[1]
                    nets[name] = []
                    order.append(name)
                nets[name].append(line)
    return lines, nets, order


def split_entry(entry):
    """Connections and properties of a net entry, and the set of its wire and via shapes."""
    head = []
    shapes = set()
    for line in entry:
        text = line.strip()
        if text.startswith("+ ROUTED ") or text.startswith("NEW "):
            shapes.add(text.split(" ", 2)[-1].rstrip(" ;") if text.startswith("+") else text[4:].rstrip(" ;"))
        else:
            head.append(text)
    return head, shapes


def main():
    parser = argparse.ArgumentParser(description="Give each net that an ECO did not route the wires of the "
                                     "start DEF where the routed DEF only added patches to them.")
    parser.add_argument("--start", required=True, help="DEF of the database that the ECO started from")
    parser.add_argument("--routed", required=True, help="DEF after the ECO's route")
    parser.add_argument("--touched", required=True, help="nets that the ECO routed, one a line")
    parser.add_argument("--keep", help="more nets that keep their routed wires, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, start_nets, _ = read_nets(args.start)
    lines, routed_nets, order = read_nets(args.routed)
    with open(args.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    kept = set()
    if args.keep:
        with open(args.keep) as handle:
            kept = {line.strip() for line in handle if line.strip()}

    # Set a net back only where the router added shapes to it and took none away.
    restored = 0
    changed = 0
    chosen = {}
    for name in order:
        entry = routed_nets[name]
        start = start_nets.get(name)
        chosen[name] = entry
        if start is None or start == entry:
            continue
        plain = name.replace("\\", "")
        start_head, start_shapes = split_entry(start)
        routed_head, routed_shapes = split_entry(entry)
        if plain not in touched | kept and start_head == routed_head and start_shapes <= routed_shapes:
            chosen[name] = start
            restored += 1
        else:
            changed += 1

    with open(args.out, "w") as handle:
        inside = False
        for line in lines:
            if line.startswith("NETS "):
                handle.write(line)
                inside = True
                for name in order:
                    handle.writelines(chosen[name])
            elif line.startswith("END NETS"):
                inside = False
                handle.write(line)
            elif not inside:
                handle.write(line)
    print(f"nets set back to their start wires: {restored}, nets with new wires: {changed}, "
          f"of them routed by the ECO: {len(touched)}, kept for markers: {len(kept - touched)}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
