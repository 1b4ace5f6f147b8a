#!/usr/bin/env python3
"""Slot time hold from spare cells"""

import argparse
import re
import sys
from collections import defaultdict

from eco_cones import Netlist, Simulation, read_functions, read_places, register_key

NUM_CLASSES = 8
COUNT_BITS = 4
HEAD_BITS = 3
PARK_DEPTH = 8
PARK_BITS = 14

# Spare cells that can take each gate, with the gate's inputs on their pins. A cluster has one cell of each kind,
# so an AOI21 or OAI21 with two pins joined stands in for a NOR2 or NAND2, and the AO22 serves as an OR2, to keep
# a cone within few clusters.
SPARE_KINDS = {
    "INV": [("inv", {"A": 0})],
    "NOR2": [("nor2", {"A": 0, "B": 1}), ("aoi21", {"A1": 0, "A2": 0, "B": 1})],
    "NAND2": [("nand2", {"A": 0, "B": 1}), ("oai21", {"A1": 0, "A2": 0, "B": 1})],
    "OR2": [("mux2", {"A1": 0, "A2": 0, "B1": 1, "B2": 1})],
}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+)$")


class Signals:
    """Values of RTL signals over the simulation's patterns, from the register values under the same patterns."""

    def __init__(self, netlist, values, width):
        self.values = values
        self.width = width
        self.mask = (1 << width) - 1
        self.registers = {}
        for name, (master, connections) in netlist.cells.items():
            if netlist.sequential(name):
                self.registers[register_key(name)] = connections

    def register(self, key):
        connections = self.registers.get(key)
        if connections is None:
            sys.exit(f"error: no register {key} in the routed netlist")
        if "QN" in connections:
            return ~self.values[connections["QN"]] & self.mask
        if "Q" in connections:
            return self.values[connections["Q"]]
        sys.exit(f"error: register {key} has no output")

    def numbers(self, prefix, low, count):
        bits = [self.register(f"{prefix}[{low + index}]") for index in range(count)]
        return [sum(((bit >> pattern) & 1) << index for index, bit in enumerate(bits)) for pattern in range(self.width)]

    def pack(self, flags):
        return sum(1 << pattern for pattern, flag in enumerate(flags) if flag)

    def wheel(self):
        """advance, and each class's empty park queue and admitted oldest park, as the release 2.1 RTL has them."""
        signals = {}
        ready = self.register("u_init_seq.core_ready")
        count = self.numbers("u_timing_wheel.slot_count", 0, 16)
        rate_slot = self.numbers("u_apb_regs.cfg_rate_slot", 0, 16)
        advance = []
        for pattern in range(self.width):
            last = 0 if rate_slot[pattern] == 0 else rate_slot[pattern] - 1
            advance.append(((ready >> pattern) & 1) and count[pattern] >= last)
        signals["advance"] = self.pack(advance)

        admitted = [self.register(f"u_timing_wheel.reach_admitted[{rate}]") for rate in range(4)]
        for park_class in range(NUM_CLASSES):
            parks = self.numbers("u_timing_wheel.park_count", park_class * COUNT_BITS, COUNT_BITS)
            head = self.numbers("u_timing_wheel.park_head", park_class * HEAD_BITS, HEAD_BITS)
            empty = []
            waiting = []
            for pattern in range(self.width):
                base = (park_class * PARK_DEPTH + head[pattern]) * PARK_BITS
                rate = sum(((self.register(f"u_timing_wheel.park_entry[{base + bit}]") >> pattern) & 1) << bit
                           for bit in range(2))
                empty.append(parks[pattern] == 0)
                waiting.append(parks[pattern] != 0 and (admitted[rate] >> pattern) & 1)
            signals[f"empty{park_class}"] = self.pack(empty)
            signals[f"waiting{park_class}"] = self.pack(waiting)
        return signals


def next_states(netlist, values):
    """Value of each register's data input and each clock gate's enable, by register name."""
    states = {}
    for name, (master, connections) in netlist.cells.items():
        if netlist.sequential(name) and not SPARE_NAME.match(name):
            for pin in ("D", "ENA"):
                if pin in connections:
                    states[(register_key(name), pin)] = values.get(connections[pin])
    return states


def main():
    parser = argparse.ArgumentParser(description="Map the slot time hold onto the routed design's spare cells.")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--routed-def", required=True, help="DEF of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--frozen", help="synthesized netlist of the frozen design, to check the method on")
    parser.add_argument("--patched", help="synthesized netlist of the patched design, to check the edits against")
    parser.add_argument("--patterns", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--out", required=True, help="edit list for the layout script")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    outputs = {cell: set(pins) for cell, pins in functions.items()}
    routed = Netlist(args.routed, outputs)
    places = read_places(args.routed_def)
    print(f"routed netlist: {len(routed.cells)} cells")
    simulation = Simulation(functions, args.patterns, args.seed)
    values = simulation.run(routed)
    mask = simulation.mask

    # Find the nets that carry each signal or its complement.
    signals = Signals(routed, values, args.patterns).wheel()
    by_value = defaultdict(list)
    for net, value in values.items():
        if net in routed.driver:
            by_value[value].append(net)
    found = {}
    for name, value in sorted(signals.items()):
        if not simulation.informative(value, 16):
            sys.exit(f"error: the patterns leave {name} constant")
        found[name] = (sorted(by_value.get(value, [])), sorted(by_value.get(~value & mask, [])))
        print(f"{name}: nets {found[name][0]}, complements {found[name][1]}")

    def place_of(cell):
        if cell not in places:
            sys.exit(f"error: {cell} has no place in the DEF")
        return places[cell]

    def net_place(net):
        cells = [cell for cell, _ in routed.loads.get(net, [])] + [routed.driver[net][0]]
        points = [place_of(cell) for cell in cells if not cell.startswith("eco_gate_")]
        return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

    # The method holds when the routed netlist, unedited, gives the frozen netlist's next states.
    if args.frozen:
        frozen = Netlist(args.frozen, outputs)
        reference = next_states(frozen, simulation.run(frozen))
        states = next_states(routed, values)
        common = sorted(set(states) & set(reference))
        differ = [key for key in common if states[key] != reference[key]]
        print(f"routed netlist against the frozen one: {len(common)} register inputs compared, {len(differ)} differ")
        if differ:
            sys.exit("error: the routed netlist differs from the frozen one before the edits")

    # Build the hold as gates of the spare kinds. An input is an existing net, or the output of a gate before it.
    gates = []

    def gate(kind, inputs, output):
        gates.append({"kind": kind, "inputs": inputs, "output": output})
        return output

    def literal(name, positive=True):
        nets, complements = found[name]
        if positive and nets:
            return nets[0]
        if not positive and complements:
            return complements[0]
        if not nets and not complements:
            sys.exit(f"error: no net carries {name}")
        return gate("INV", [nets[0] if not positive else complements[0]], f"eco_hold_{name}{'' if positive else '_n'}")

    blocked = []
    for park_class in range(NUM_CLASSES):
        blocked.append(gate("NOR2", [literal(f"empty{park_class}"), literal(f"waiting{park_class}")],
                            f"eco_hold_blocked_{park_class}"))
    pairs = [gate("NOR2", [blocked[index], blocked[index + 1]], f"eco_hold_clear_{index}{index + 1}")
             for index in range(0, NUM_CLASSES, 2)]
    halves = [gate("NAND2", [pairs[0], pairs[1]], "eco_hold_low"), gate("NAND2", [pairs[2], pairs[3]], "eco_hold_high")]
    hold_n = gate("NOR2", halves, "eco_hold_n")

    # The routed design carries advance and its complement on nets of their own. Their loads move to the held
    # ones, except the inverter between the two, which makes the advance that the hold gates.
    # The held advance and its complement come from the complement in one gate each, since advance itself is
    # an inverter later.
    advance_nets, advance_complements = found["advance"]
    if not advance_nets or not advance_complements:
        sys.exit("error: no pair of nets carries advance and its complement")
    hold = gate("INV", [hold_n], "eco_hold")
    held_n = gate("OR2", [advance_complements[0], hold], "eco_advance_n")
    held = gate("NOR2", [advance_complements[0], hold], "eco_advance")
    sources = {routed.driver[net][0] for net in advance_nets + advance_complements}
    moves = []
    for net in advance_nets:
        moves += [(cell, pin, net, held) for cell, pin in routed.loads.get(net, []) if cell not in sources]
    for net in advance_complements:
        moves += [(cell, pin, net, held_n) for cell, pin in routed.loads.get(net, []) if cell not in sources]

    # Connect the gates and move the loads in the routed netlist, so that it can be simulated.
    for item in gates:
        master = "INV" if item["kind"] == "INV" else item["kind"]
        connections = {f"I{index}": net for index, net in enumerate(item["inputs"])}
        connections["Y"] = item["output"]
        name = f"eco_gate_{item['output']}"
        routed.cells[name] = (f"ECO_{master}", connections)
        routed.driver[item["output"]] = (name, "Y")
        for index, net in enumerate(item["inputs"]):
            routed.loads[net].append((name, f"I{index}"))
    functions["ECO_INV"] = {"Y": lambda v, m: ~v["I0"] & m}
    functions["ECO_NOR2"] = {"Y": lambda v, m: ~(v["I0"] | v["I1"]) & m}
    functions["ECO_NAND2"] = {"Y": lambda v, m: ~(v["I0"] & v["I1"]) & m}
    functions["ECO_OR2"] = {"Y": lambda v, m: (v["I0"] | v["I1"]) & m}

    def move(cell, pin, old, new):
        master, connections = routed.cells[cell]
        connections[pin] = new
        routed.loads[old] = [load for load in routed.loads[old] if load != (cell, pin)]
        routed.loads[new].append((cell, pin))

    for cell, pin, old, new in moves:
        move(cell, pin, old, new)

    def reaches_only_clock_gates(start):
        seen = set()
        cells = [start]
        while cells:
            cell = cells.pop()
            if cell in seen:
                continue
            seen.add(cell)
            master, connections = routed.cells[cell]
            if routed.sequential(cell):
                if not master.startswith("ICG"):
                    return False
                continue
            for pin, net in connections.items():
                if pin in outputs.get(master, ()):
                    if net in routed.outputs:
                        return False
                    cells += [load for load, _ in routed.loads.get(net, [])]
        return True

    # Check the held advance, and with the patched netlist every register's next state. A load whose move the
    # next states don't need stays where it is (for example the wheel's clock gate, which any waiting park
    # keeps open anyway).
    edited = simulation.run(routed)
    hold = 0
    for park_class in range(NUM_CLASSES):
        hold |= ~signals[f"empty{park_class}"] & ~signals[f"waiting{park_class}"] & mask
    expected = signals["advance"] & ~hold & mask
    if edited["eco_advance"] != expected or edited["eco_advance_n"] != ~expected & mask:
        sys.exit("error: the edited netlist's advance is not advance held by the blocked parks")
    print(f"held advance checked on {args.patterns} patterns: hold set in {bin(hold).count('1')}")
    if args.patched:
        patched = Netlist(args.patched, outputs)
        reference = next_states(patched, simulation.run(patched))

        def differing():
            states = next_states(routed, simulation.run(routed))
            common = sorted(set(states) & set(reference))
            return len(common), [key for key in common if states[key] != reference[key]]

        compared, differ = differing()
        print(f"edited routed netlist against the patched one: {compared} register inputs compared, {len(differ)} differ")
        for key in differ[:20]:
            print(f"  differs: {key[0]}/{key[1]}")
        if differ:
            sys.exit("error: the edits do not give the patched design's next states")
        # A load that reaches only the wheel's clock gate stays where it is. Any park that holds the slot
        # time also keeps the gate open, so the held advance and the old one give the same enable there.
        for entry in list(moves):
            cell, pin, old, new = entry
            if not reaches_only_clock_gates(cell):
                continue
            move(cell, pin, new, old)
            if differing()[1]:
                move(cell, pin, old, new)
            else:
                moves.remove(entry)
                print(f"load {cell}/{pin} stays on {old}: it reaches only a clock gate's enable")

    # Place the gates that drive moved loads beside those loads. Then place the rest in passes, each at the
    # middle between the pins it reads and the gates that read it, so that the hold's cone spreads its wire
    # over its stages.
    load_points = defaultdict(list)
    for cell, pin, old, new in moves:
        load_points[new].append(place_of(cell))
    spares = defaultdict(list)
    for cell in routed.cells:
        match = SPARE_NAME.match(cell)
        if match:
            spares[match.group(3)].append(cell)
    consumers = defaultdict(list)
    for item in gates:
        for net in item["inputs"]:
            consumers[net].append(item)
    taken = set()

    def position(net):
        for item in gates:
            if item["output"] == net and "cell" in item:
                return place_of(item["cell"])
        return net_place(net)

    def assign(item, target):
        choices = []
        for suffix, pins in SPARE_KINDS[item["kind"]]:
            for cell in spares[suffix]:
                if cell not in taken:
                    gap = abs(place_of(cell)[0] - target[0]) + abs(place_of(cell)[1] - target[1])
                    choices.append((gap, len(pins), cell, suffix, pins))
        if not choices:
            sys.exit(f"error: no free spare left for a {item['kind']}")
        _, _, cell, suffix, pins = min(choices)
        taken.add(cell)
        item.update(cell=cell, pins=pins, target=target)

    def middle(points):
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    final = [item for item in gates if item["output"] in load_points]
    for item in final:
        assign(item, middle(load_points[item["output"]]))
    for _ in range(4):
        for item in gates:
            if item in final:
                continue
            if "cell" in item:
                taken.discard(item.pop("cell"))
            reads = middle([position(net) for net in item["inputs"]])
            readers = [place_of(other["cell"]) for other in consumers[item["output"]] if "cell" in other]
            assign(item, middle([reads, middle(readers)]) if readers else reads)

    # Write the edit list and the table of spare cells used.
    with open(args.out, "w") as handle:
        for item in gates:
            for pin, index in item["pins"].items():
                handle.write(f"connect {item['cell']} {pin} {item['inputs'][index]}\n")
            handle.write(f"drive {item['cell']} Y {item['output']}\n")
        for cell, pin, old, new in moves:
            handle.write(f"move {cell} {pin} {new}\n")
    print(f"spare cells used: {len(gates)}, load pins moved: {len(moves)}")
    print(f"{'spare cell':<22} {'place (um)':>18} {'distance (um)':>14}  logic")
    for item in gates:
        x, y = place_of(item["cell"])
        gap = (abs(x - item["target"][0]) + abs(y - item["target"][1])) / 1000
        print(f"{item['cell']:<22} {x / 1000:8.2f} {y / 1000:8.2f} {gap:14.1f}  "
              f"{item['output']} = {item['kind']}({', '.join(item['inputs'])})")


if __name__ == "__main__":
    main()
