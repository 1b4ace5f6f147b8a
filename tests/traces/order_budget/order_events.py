#!/usr/bin/env python3
"""List the order events of one queue in a +trace log."""
import re
import sys

log, queue = sys.argv[1], int(sys.argv[2])
pattern = re.compile(r"^\[(\d+)\] (doorbell|grant|completion) ([0-9a-f]{8}) queue (\d+)$")
for number, line in enumerate(open(log), 1):
    match = pattern.match(line.strip())
    if not match or int(match.group(4)) != queue:
        continue
    cycle, kind, word = int(match.group(1)), match.group(2), int(match.group(3), 16)
    if kind == "doorbell":
        flags = "order" * ((word >> 16) & 1) + " fence" * ((word >> 15) & 1)
    elif kind == "grant":
        flags = f"budget {(word >> 15) & 63}" + " fence" * ((word >> 21) & 1) + " order" * ((word >> 22) & 1)
    else:
        names = ["empty", "fence_clear", "fence_unreached", "order_unreached"]
        flags = f"bytes {(word >> 12) & 0xFFFF} " + " ".join(n for i, n in enumerate(names) if (word >> (28 + i)) & 1)
    print(f"{cycle:7d} {kind:10s} {word:08x} {flags}")
