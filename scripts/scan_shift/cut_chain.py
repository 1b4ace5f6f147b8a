#!/usr/bin/env python3
# Scan chain cut for the failing case

import argparse
import re
import sys
from pathlib import Path

from scan_chains import Netlist


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the scan input of one chain's middle flop open.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops, _, problem = Netlist(text).trace(args.chain)
    if problem or len(flops) < 3:
        sys.exit(f"chain {args.chain} of {args.netlist} can't be cut: {problem or 'too short'}")

    # open the scan input of the middle flop
    victim = flops[len(flops) // 2]
    header = re.compile(r"\s" + re.escape(victim) + r"\s*\(")
    start = header.search(text).end()
    end = text.index(");", start)
    body, count = re.subn(r"\.SI\((\\\S+\s|[^()]*)\)", ".SI()", text[start:end])
    if count != 1:
        sys.exit(f"no single scan input on {victim}")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text[:start] + body + text[end:])
    print(f"chain {args.chain}: scan input of flop {len(flops) // 2 + 1} of {len(flops)} ({victim}) left open in "
          f"{args.output}")


if __name__ == "__main__":
    main()
