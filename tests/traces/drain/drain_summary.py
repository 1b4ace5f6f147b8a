#!/usr/bin/env python3
"""Drain of one watched queue from the stop of the traffic"""
import re
import sys

path, queue, stop, quantum = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4])
known = None
broken = 0
target = None
early = 0
line_re = re.compile(r"^\[(\d+)\] (.*)$")
visits = []
grants = []
completions = []
state_at_stop = None
for line in open(path):
    match = line_re.match(line.rstrip())
    if not match:
        continue
    cycle, text = int(match.group(1)), match.group(2)
    if text.startswith(f"watch {queue}: append") and cycle >= stop:
        target = int(text.split()[-3].rstrip(","))
    elif text.startswith(f"watch {queue}: unpark sent") and cycle >= stop and target is not None:
        # a release comes at or after its slot, never before (slot numbers wrap at 512)
        if (int(text.split()[7].rstrip(",")) - target) % 512 > 256:
            early += 1
            print(f"early release at {cycle}: {text}, slot {target}")
        target = None
    if text.startswith(f"watch {queue}: visit") and "not parked" not in text:
        deficit = int(re.search(r"D (-?\d+)", text).group(1))
        granted_now = "not granted" not in text
        # check the top-up and the grant rule against the deficit before the visit
        if known is not None and cycle >= stop:
            if deficit != min(known + quantum, 16383) or granted_now != (deficit > 0):
                broken += 1
                print(f"rule broken at {cycle}: deficit {known} before, {text}")
        known = deficit
        if cycle < stop:
            state_at_stop = (cycle, text)
        else:
            visits.append((cycle, "not granted" not in text, deficit))
    elif text.startswith(f"watch {queue}: charge of"):
        if known is not None:
            known -= int(text.split()[4])
        if cycle < stop:
            state_at_stop = (cycle, text)
    elif text.startswith(f"watch {queue}: charge in pipeline") or text.startswith(f"watch {queue}: unpark,"):
        known = int(re.search(r"D (-?\d+)", text).group(1))
        if cycle < stop and "charge" in text:
            state_at_stop = (cycle, text)
    elif text == f"grant" or text.endswith(f"queue {queue}"):
        word = int(text.split()[1], 16)
        if text.startswith("grant") and cycle >= stop:
            grants.append((cycle, (word >> 15) & 0x3F))
        elif text.startswith("completion") and cycle >= stop:
            units = -(-((word >> 12) & 0xFFFF) // 64)
            completions.append((cycle, units, (word >> 28) & 1))

if not visits:
    sys.exit(f"{path}: no visit of queue {queue} after cycle {stop}")
print(f"last event before the stop at {stop}: [{state_at_stop[0]}] {state_at_stop[1]}")
granted = [v for v in visits if v[1]]
print(f"top-ups after the stop: {len(visits)}, {len(granted)} granted, {len(visits) - len(granted)} not granted")
gaps = [b[0] - a[0] for a, b in zip(visits, visits[1:])]
print(f"cycles between top-ups: {min(gaps)} to {max(gaps)}, mean {sum(gaps) / len(gaps):.1f}")
print(f"lowest deficit after a top-up: {min(v[2] for v in visits)}")
print("grants after the stop (cycle, budget):", grants)
print("completions after the stop (cycle, units, empty):", completions)
last = completions[-1][0] if completions else visits[-1][0]
print(f"last completion at {last}, {last - stop} cycles after the stop")
print(f"top-ups that broke the rule (D + quantum, granted exactly when positive): {broken}")
print(f"releases before their slot: {early}")
if broken or early:
    sys.exit(1)
