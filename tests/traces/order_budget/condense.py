#!/usr/bin/env python3
"""Condense the watched lines of a run between two cycles."""
import re
import sys

log, queue, first, last = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
fields = re.compile(r"(\w+) (-?\w+)")
for line in open(log):
    match = re.match(r"^\[(\d+)\] (.*)$", line.rstrip())
    if not match or not first <= int(match.group(1)) <= last:
        continue
    cycle, text = int(match.group(1)), match.group(2)
    if text.startswith("BANK OP"):
        head, before, after = text.split(" | ")
        kind, _, number, _, arg = head.split()[1:6]
        if number != queue:
            continue
        old = dict(fields.findall(before))
        new = dict(fields.findall(after.replace("-> ", "")))
        deficit = old["Dent"] if old["hit"] == "1" else old["D"]
        out = f"bank   {kind[3:].lower():6s} arg {arg}  G {old['G']:>3} S {old['S']} A {old['A']} O {old['O']} D {deficit:>4}"
        if kind == "OP_VISIT":
            quantum = (int(old["quanta"], 16) >> (6 * int(old["W"]))) & 63
            out += f"  quantum {quantum:2d}  granted {new['granted']} budget {new['budget']} order {new['order']}"
        out += f"  -> O {new['O']}"
        if kind == "OP_VISIT" and old["hit"] == "0":
            out += f" D {new['Dnew']}"
        print(f"{cycle:6d} {out}")
    elif text.startswith("BANK QUANTA") and "g_bank[0]" in text:
        words = text.split()
        print(f"{cycle:6d} bank   quanta {words[-3]} -> {words[-1]} (weight 0: {int(words[-3], 16) & 63} -> {int(words[-1], 16) & 63})")
    elif text.startswith("TB quantum"):
        print(f"{cycle:6d} bench  {text[3:]}")
    elif text.startswith("TB q"):
        print(f"{cycle:6d} bench  {text[5:]}")
    elif re.match(rf"^(doorbell|grant|completion) [0-9a-f]+ queue {queue}$", text):
        print(f"{cycle:6d} link   {text.rsplit(' queue', 1)[0]}")
    elif text.startswith("APB") and " 010 " in text:
        print(f"{cycle:6d} apb    {text.split(',')[0]}")
