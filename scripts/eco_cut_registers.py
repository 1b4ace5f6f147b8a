#!/usr/bin/env python3
"""Registers of a patched netlist cut to inputs"""

import argparse
import re
import sys

FLOP = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def registers(text):
    """Name, master and pins of every flop instance."""
    found = {}
    for match in FLOP.finditer(text):
        master, name, pins = match.groups()
        if not master.startswith(("DFF", "SDF")):
            continue
        found[name.strip().lstrip("\\").split("$", 1)[0]] = (match, master, dict(CONNECTION.findall(pins)))
    return found


def add_inputs(text, ports):
    """Add input ports to the first module header and declare them."""
    header_end = text.index(");")
    text = text[:header_end] + "".join(f", {port}" for port in ports) + text[header_end:]
    declarations = "".join(f"  input {port};\n" for port in ports)
    first_input = re.search(r"^\s*input\b", text, re.M)
    return text[:first_input.start()] + "\n" + declarations.rstrip("\n") + text[first_input.start():]


def main():
    parser = argparse.ArgumentParser(description="Replace the registers that only the patched netlist has by "
                                     "inputs, in copies of both netlists, so that the rest pairs one to one.")
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_L", help="cell that drives a cut register's output")
    parser.add_argument("--golden-out", required=True)
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--list-out", required=True, help="the registers that only the patched netlist has")
    args = parser.parse_args()

    frozen_text = open(args.frozen).read()
    patched_text = open(args.patched).read()
    frozen = registers(frozen_text)
    patched = registers(patched_text)
    removed = sorted(set(frozen) - set(patched))
    if removed:
        sys.exit(f"error: {len(removed)} registers of the frozen netlist are gone, such as {removed[0]}")
    added = sorted(set(patched) - set(frozen))
    print(f"{len(added)} registers only in the patched netlist")

    # Replace each added flop by a buffer from a new input, on its own output net.
    ports = []
    pieces = []
    last = 0
    for key in sorted(added, key=lambda key: patched[key][0].start()):
        match, master, pins = patched[key]
        outputs = [net.strip() for pin, net in pins.items() if pin in ("Q", "QN") and net.strip()]
        if len(outputs) != 1:
            sys.exit(f"error: register {key} has {len(outputs)} outputs")
        port = "eco_cut_" + re.sub(r"\W", "_", key)
        value = outputs[0]
        ports.append(port)
        pieces.append(patched_text[last:match.start()])
        pieces.append(f"  {args.buffer} {port}_buffer (.A({port}), .Y({value} ));")
        last = match.end()
    pieces.append(patched_text[last:])

    with open(args.netlist_out, "w") as handle:
        handle.write(add_inputs("".join(pieces), ports))
    with open(args.golden_out, "w") as handle:
        handle.write(add_inputs(frozen_text, ports))
    with open(args.list_out, "w") as handle:
        for key in added:
            handle.write(f"{key} {patched[key][1]}\n")
    print(f"wrote {args.golden_out}, {args.netlist_out} and {args.list_out}")


if __name__ == "__main__":
    main()
