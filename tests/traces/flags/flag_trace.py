#!/usr/bin/env python3
"""Flag window trace of one failing grant."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[3]
BUILD = REPO / "build" / "traces" / "flags"
BENCH = BUILD / "obj_dir" / "Vsqs_tb"

FLAG_BITS = {
    # doorbell data bit, completion data bit, ring arg bit, charge arg bit, grant data bit
    "fence": (15, 30, 3, 9, 21),
    "order": (16, 31, 4, 10, 22),
}


def run_bench(seed, queue, start, end, log):
    command = [str(BENCH), "+test=mixed", f"+seed={seed}", "+period_ns=1.111", "+trace",
               f"+mon_queue={queue}", f"+mon_from={start}", f"+mon_to={end}"]
    print("running", " ".join(command[1:]), flush=True)
    with open(log, "w") as out:
        subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, check=False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("seed", type=int)
    parser.add_argument("queue", type=int)
    parser.add_argument("error_cycle", type=int)
    parser.add_argument("flag", choices=sorted(FLAG_BITS))
    parser.add_argument("--lead", type=int, default=160)
    parser.add_argument("--tail", type=int, default=200)
    parser.add_argument("--out", default=str(BUILD / "runs"))
    args = parser.parse_args()
    if not BENCH.is_file():
        sys.exit(f"{BENCH} is missing; build it with tests/traces/flags/run.sh")
    Path(args.out).mkdir(parents=True, exist_ok=True)

    db_bit, cpl_bit, ring_bit, charge_bit, gnt_bit = FLAG_BITS[args.flag]
    start = args.error_cycle - args.lead
    log = Path(args.out) / f"mon_{args.seed}_{args.queue}_{args.error_cycle}.log"
    run_bench(args.seed, args.queue, start, args.error_cycle + args.tail, log)
    lines = log.read_text().splitlines()

    # find the bench's error
    error = [x for x in lines if x.startswith(f"ERROR cycle {args.error_cycle}: queue {args.queue} ")
             and args.flag in x]
    if not error:
        sys.exit(f"no {args.flag} error for queue {args.queue} at cycle {args.error_cycle} in {log}")
    reported = int(re.search(r"pending for (\d+) cycles", error[0]).group(1))
    print(error[0])

    # collect the queue's link events and the monitor lines
    link = re.compile(r"^\[(\d+)\] (doorbell|completion|grant) ([0-9a-f]{8}) queue (\d+)$")
    events = []
    for line in lines:
        match = link.match(line)
        if match and int(match.group(4)) == args.queue:
            events.append((int(match.group(1)), match.group(2), int(match.group(3), 16)))
    monitor = []
    for line in lines:
        match = re.match(r"^MON \[(\d+)\] (.*)$", line)
        if match:
            monitor.append((int(match.group(1)), match.group(2)))
    if any("ERROR" in text for _, text in monitor):
        sys.exit("monitor mirror error: " + next(text for _, text in monitor if "ERROR" in text))

    # start of the window: first event setting the flag since a grant last carried it
    flag_start = None
    flag_source = None
    for cycle, kind, data in events:
        if cycle > args.error_cycle:
            continue
        if kind == "grant" and (data >> gnt_bit) & 1:
            flag_start = None
        elif flag_start is None and kind == "doorbell" and (data >> db_bit) & 1:
            flag_start, flag_source = cycle, "doorbell"
        elif flag_start is None and kind == "completion" and (data >> cpl_bit) & 1:
            flag_start, flag_source = cycle, "completion"
    if flag_start is None:
        sys.exit("no event set the flag before the error")
    if flag_start < start:
        sys.exit(f"flag set at {flag_start}, before the monitor window; rerun with a longer --lead")

    # stalled cycles of the grant link in the window, which the bench does not count
    stalls = sum(1 for cycle, text in monitor
                 if flag_start < cycle <= args.error_cycle and "took" in text and "stalled" in text)
    window = args.error_cycle - flag_start

    # bank operation that applied the flag, and every ring or charge the bank took before it
    op_kind = "ring" if flag_source == "doorbell" else "charge"
    arg_bit = ring_bit if flag_source == "doorbell" else charge_bit
    took = re.compile(r"bank (\d) took (\w+) (\d+) ([0-9a-f]{4})")
    applied = None
    ops_before = []
    busy = 0
    for cycle, text in monitor:
        match = took.match(text)
        if cycle <= flag_start:
            continue
        if match:
            busy += 1
        if match and match.group(2) in ("ring", "charge", "unpark", "link", "config", "read"):
            if (applied is None and match.group(2) == op_kind and int(match.group(3)) == args.queue
                    and (int(match.group(4), 16) >> arg_bit) & 1):
                applied = cycle
            elif applied is None:
                ops_before.append((cycle, match.group(2), int(match.group(3))))

    # visit behind the failing grant
    loads = [(cycle, text) for cycle, text in monitor if text.startswith(f"grant of queue {args.queue} loaded")
             and cycle <= args.error_cycle]
    if not loads:
        sys.exit("no grant load of the queue seen")
    load_cycle, load_text = loads[-1]
    visit = int(re.search(r"visit taken at (\d+)", load_text).group(1))

    # no grant without the flag may come from a visit after the flagged operation, until one carries it
    flag_field = "fence" if args.flag == "fence" else "order"
    late = []
    if applied is not None:
        for cycle, text in monitor:
            if not text.startswith(f"grant of queue {args.queue} loaded"):
                continue
            taken = int(re.search(r"visit taken at (\d+)", text).group(1))
            has_flag = int(re.search(flag_field + r" (\d)", text).group(1))
            if has_flag:
                break
            if taken > applied:
                late.append((cycle, taken))
    print(f"grants without the flag from visits after the flagged operation: {len(late)}"
          + "".join(f", loaded {cycle} from visit {taken}" for cycle, taken in late))

    # first grant that carried the flag afterwards
    carried = [cycle for cycle, kind, data in events if kind == "grant" and cycle > args.error_cycle
               and (data >> gnt_bit) & 1]

    # classes with grants waiting
    classes = [sum(1 for digit in re.search(r"fifo (\d+)", text).group(1) if digit != "0")
               for cycle, text in monitor if flag_start <= cycle <= args.error_cycle and "fifo" in text]
    crowded = sum(1 for cycle, text in monitor if flag_start <= cycle <= args.error_cycle and "crowded" in text)
    cycles_seen = sum(1 for cycle, text in monitor if flag_start <= cycle <= args.error_cycle and "fifo" in text)

    # report
    print(f"flag set by the {flag_source} at cycle {flag_start}")
    print(f"failing grant presented at {args.error_cycle}: {window} cycles, {stalls} stalled, "
          f"{window - stalls} counted (bench reported {reported})")
    print(f"bank took the flagged {op_kind} at {applied if applied is not None else 'after the window'}, "
          f"{(applied - flag_start) if applied is not None else '-'} cycles after the {flag_source}")
    print(f"{len(ops_before)} other ring, charge or wheel operations of the bank went first: "
          + ", ".join(f"{kind} {queue}@{cycle}" for cycle, kind, queue in ops_before))
    print(f"failing grant loaded at {load_cycle} from the visit taken at {visit}: "
          + ("before the flagged operation, as the specification allows" if applied is None or visit < applied
             else "AFTER the flagged operation"))
    print(f"first grant with the flag at {carried[0] if carried else 'none in the window'}"
          + (f", {carried[0] - flag_start} cycles after the {flag_source}" if carried else ""))
    # 143 + 4n from a doorbell; from a completion 12 to the bank, 52 waiting there and 2 to the grant FIFO
    base = 143 if flag_source == "doorbell" else 66
    bound = base + 4 * max(classes)
    print(f"classes with grants waiting: {min(classes)} to {max(classes)}, crowded in {crowded} of {cycles_seen} "
          f"cycles; bound {base} + 4n = {bound} with n = {max(classes)}")
    verdict = "within" if window - stalls <= bound else "OVER"
    print(f"window {window - stalls} counted cycles is {verdict} the bound")


if __name__ == "__main__":
    main()
