#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.M)
SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)\b")


class Netlist:
    def __init__(self, text):
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.assigned = defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            self.master[name] = master
            pins = {pin: net for pin, net in CONNECTION.findall(body) if net}
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in ASSIGN.findall(text):
            self.assigned[source].append(target)
            self.driver[target] = ("assign", source)

    def is_scan_flop(self, name):
        return self.master.get(name, "").startswith("SDFH")

    def kind(self, name):
        master = self.master.get(name, "")
        if master.startswith(("BUFx", "HB")):
            return "buffer"
        if master.startswith("INVx"):
            return "inverter"
        if master.startswith("ICG"):
            return "gate"
        return "other"

    # Follow a net through buffers, inverters and assigns to the scan inputs and ports that it reaches.
    def next_stops(self, net, port):
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == port:
                stops.append(("port", net, inversions))
            for target in self.assigned.get(net, []):
                pending.append((target, inversions))
            for name, pin in self.loads.get(net, []):
                if self.is_scan_flop(name) and pin == "SI":
                    stops.append(("flop", name, inversions))
                elif self.kind(name) in ("buffer", "inverter") and pin == "A":
                    output = self.pins[name].get("Y")
                    if output:
                        pending.append((output, inversions + (self.kind(name) == "inverter")))
        return stops

    # clock port behind a clock pin, through buffers, inverters and clock gates
    def clock_root(self, name):
        net = self.pins[name].get("CLK")
        gates = []
        for _ in range(64):
            if net is None:
                return None, gates
            source = self.driver.get(net)
            if source is None:
                return net, gates
            cell, pin = source
            if cell == "assign":
                net = pin
                continue
            kind = self.kind(cell)
            if kind == "gate":
                gates.append(cell)
                net = self.pins[cell].get("CLK")
            elif kind in ("buffer", "inverter"):
                net = self.pins[cell].get("A")
            else:
                return None, gates
        return None, gates

    def trace(self, index):
        port = f"scan_out[{index}]"
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        on_chain = set()
        while True:
            stops = self.next_stops(net, port)
            if len(stops) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                problem = "ends" if not stops else f"forks to {len(stops)} places"
                return flops, inversions, f"{problem} after {len(flops)} flops, at {where}"
            kind, name, extra = stops[0]
            inversions += extra
            if kind == "port":
                return flops, inversions, None
            if name in on_chain:
                return flops, inversions, f"loops back to {name}"
            on_chain.add(name)
            flops.append(name)
            inversions += 1
            net = self.pins[name].get("QN")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write the shift run's inputs.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the netlist copy and the file lists")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--core-chains", type=int, default=8)
    parser.add_argument("--core-clock", default="clk")
    parser.add_argument("--apb-clock", default="pclk")
    parser.add_argument("--spare-prefix", help="name start of the spare flops, which belong to no chain")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    print(f"reading {args.netlist}")
    netlist = Netlist(text)
    scan_flops = [name for name in netlist.master if netlist.is_scan_flop(name)]
    if args.spare_prefix:
        spares = [name for name in scan_flops if name.lstrip("\\").startswith(args.spare_prefix)]
        scan_flops = [name for name in scan_flops if name not in set(spares)]
        print(f"{len(spares)} spare flops left out of the chains")
    print(f"{len(netlist.master)} instances, {len(scan_flops)} scan flops")

    # trace every chain from its scan input
    chains = args.core_chains + 1
    plusargs = []
    chained = set()
    gate_changes = 0
    for index in range(chains):
        flops, inversions, problem = netlist.trace(index)
        clock = args.core_clock if index < args.core_chains else args.apb_clock
        roots = defaultdict(int)
        previous_gates = None
        for name in flops:
            root, gates = netlist.clock_root(name)
            roots[root] += 1
            if previous_gates is not None and gates != previous_gates:
                gate_changes += 1
            previous_gates = gates
        wrong_clock = sum(count for root, count in roots.items() if root != clock)
        if problem is None and wrong_clock:
            problem = f"{wrong_clock} flops not clocked from {clock}"
        inverting = inversions % 2
        if problem:
            print(f"chain {index} traced: FAIL, {problem}")
            plusargs.append(f"+length{index}=-1")
        else:
            print(f"chain {index} traced: {len(flops)} flops, {inversions - len(flops)} inverters, on {clock}, "
                  f"{'inverting' if inverting else 'non-inverting'}")
            plusargs.append(f"+length{index}={len(flops)}")
        plusargs.append(f"+inverting{index}={inverting}")
        chained.update(flops)

    print(f"{len(chained)} of {len(scan_flops)} scan flops on the {chains} chains")
    print(f"{gate_changes} chain links join flops behind different clock gates")
    plusargs.append(f"+scan_flops={len(scan_flops)}")
    plusargs.append(f"+chained_flops={len(chained)}")

    # The kit's models carry the RVT suffix only. The LVT and SLVT cells have the same function.
    (out / "netlist.v").write_text(SUFFIX.sub("_ASAP7_75t_R", text))
    files = [str(Path(name).resolve()) for name in args.models]
    files += [str((out / "netlist.v").resolve()), str(Path(args.bench).resolve())]
    for name in files:
        if not Path(name).is_file():
            sys.exit(f"missing {name}")
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "plusargs.f").write_text("\n".join(plusargs) + "\n")
    print(f"wrote {out / 'files.f'} and {out / 'plusargs.f'}")


if __name__ == "__main__":
    main()
