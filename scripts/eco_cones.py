#!/usr/bin/env python3
"""Changed register cones of a functional ECO"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", re.S)
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")


def plain(name):
    """Name without the escape of Verilog."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    """Name of a register without the suffix that synthesis gives its kind of flop."""
    return name.split("$", 1)[0]


def read_functions(files):
    """Function of each output pin of every cell in the Liberty files, as a Python function of the input values."""
    functions = defaultdict(dict)
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    functions[cell].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    """Liberty's Boolean syntax as a function of a dict of pin values over bit patterns."""
    expression = text.strip()
    if expression in ("0", "1"):
        constant = int(expression)
        return lambda values, mask: mask if constant else 0
    expression = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", r"values['\1']", expression)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = compile(expression, text, "eval")
    return lambda values, mask: eval(code, {}, {"values": values}) & mask


def read_places(path):
    """Lower left corner of every placed component in a DEF, by name without escapes."""
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


class Netlist:
    """A flat gate netlist: cells with their pins, drivers and loads of every net, and the ports."""

    def __init__(self, path, outputs):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";") + 1:]
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("wire", "endmodule", "//", "/*")):
                continue
            port = PORT.match(statement)
            if port:
                names = [plain(name) for name in port.group(5).split(",")]
                bits = []
                for name in names:
                    if port.group(2):
                        high, low = int(port.group(3)), int(port.group(4))
                        step = 1 if high >= low else -1
                        bits += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
                    else:
                        bits.append(name)
                (self.inputs if port.group(1) == "input" else self.outputs).update(bits)
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
            connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins) if plain(net)}
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        master = self.cells[name][0]
        return master.startswith(SEQUENTIAL) or master.startswith("fakeregfile")


class Simulation:
    """Values of every net over random patterns, with the same patterns on the ports and on the outputs of
    registers, clock gates and macros of the same name in every netlist. Nets with equal values compute the same
    function of those, up to the rare case that the patterns miss, which the equivalence proof of the result
    catches."""

    def __init__(self, functions, width, seed):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.anchors = {}

    def anchor(self, key):
        if key not in self.anchors:
            self.anchors[key] = self.random.getrandbits(self.width)
        return self.anchors[key]

    def run(self, netlist):
        values = {}

        def visit(net):
            if net in values:
                return values[net]
            if net in netlist.inputs or net not in netlist.driver:
                values[net] = self.anchor(("input", net))
                return values[net]
            name, pin = netlist.driver[net]
            master, connections = netlist.cells[name]
            if netlist.sequential(name):
                values[net] = self.anchor(("register", register_key(name), pin))
                return values[net]
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"error: no function for {master}/{pin}")
            inputs = {p: visit(n) for p, n in connections.items() if p not in self.functions[master]}
            values[net] = function(inputs, self.mask) & self.mask
            return values[net]

        sys.setrecursionlimit(100000)
        for net in list(netlist.driver) + sorted(netlist.outputs):
            visit(net)
        return values

    def informative(self, value, least):
        ones = bin(value).count("1")
        return least <= ones <= self.width - least


def main():
    parser = argparse.ArgumentParser(description="Carry the changed registers' fan-in cones of a patched netlist "
                                     "into a routed design, as new gates on top of the logic that exists there.")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--routed-def", required=True, help="DEF of the routed database, for the places of cells")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--registers", required=True, help="registers whose next state changed, one a line")
    parser.add_argument("--new-registers", required=True, help="registers that only the patched netlist has")
    parser.add_argument("--patterns", type=int, default=8192, help="random patterns for the values of nets")
    parser.add_argument("--least", type=int, default=16,
                        help="fewest ones, and zeros, that a value needs before a match with it is trusted")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--out", required=True, help="edit list for the layout script")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    outputs = {cell: set(pins) for cell, pins in functions.items()}
    print(f"read the functions of {len(functions)} cells")
    frozen = Netlist(args.frozen, outputs)
    patched = Netlist(args.patched, outputs)
    routed = Netlist(args.routed, outputs)
    for label, netlist in (("frozen", frozen), ("patched", patched), ("routed", routed)):
        print(f"{label} netlist: {len(netlist.cells)} cells, {len(netlist.driver)} driven nets")

    # Simulate both synthesized netlists on the same patterns.
    simulation = Simulation(functions, args.patterns, args.seed)
    frozen_values = simulation.run(frozen)
    patched_values = simulation.run(patched)

    # Take the changed registers from the list, by their name without the kind of flop.
    listed = set()
    with open(args.registers) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                listed.add(register_key(line.split()[0].split(":")[0]))
    frozen_registers = {register_key(name): name for name in frozen.cells if frozen.sequential(name)}
    patched_registers = {register_key(name): name for name in patched.cells if patched.sequential(name)}
    changed = []
    for key in sorted(listed):
        if key not in frozen_registers or key not in patched_registers:
            sys.exit(f"error: listed register {key} is not in both netlists")
        name = patched_registers[key]
        master, connections = patched.cells[name]
        for pin, net in sorted(connections.items()):
            if pin in outputs[master]:
                continue
            old_net = frozen.cells[frozen_registers[key]][1].get(pin)
            if old_net is None or frozen_values[old_net] != patched_values[net]:
                changed.append((frozen_registers[key], pin, net))
    print(f"registers listed as changed: {len(listed)}, inputs whose values differ: {len(changed)}")

    # Registers that only the patched netlist has. The sweep that listed the changed registers gives them too,
    # and both lists must agree.
    added_registers = sorted(key for key in patched_registers if key not in frozen_registers)
    with open(args.new_registers) as handle:
        expected = sorted(line.split()[0] for line in handle if line.strip() and not line.startswith("#"))
    if expected != added_registers:
        sys.exit(f"error: {len(added_registers)} registers are new in the patched netlist, "
                 f"and {args.new_registers} lists {len(expected)}")
    if any(key not in patched_registers for key in frozen_registers):
        sys.exit("error: the patched netlist lacks registers of the frozen one")
    print(f"new registers: {len(added_registers)}")

    # Nets of the routed design by value. Layout buffered, resized and remapped the synthesized logic, and a
    # gate that kept its name can drive another function there, so the routed netlist is simulated itself on
    # the same patterns, with the registers under the same names. Of the nets that carry a value, a new gate
    # takes the one that passes nearest to the register it feeds, so that it loads a leaf of a buffer tree
    # rather than the driver of the whole tree.
    routed_values = simulation.run(routed)
    routed_nets = defaultdict(list)
    for net, value in routed_values.items():
        if net in routed.driver or net in routed.inputs:
            routed_nets[value].append(net)
    places = read_places(args.routed_def)

    def distance(net, near):
        best = None
        for name, pin in routed.loads.get(net, []) + [routed.driver.get(net, (None, None))]:
            if name in places:
                gap = abs(places[name][0] - near[0]) + abs(places[name][1] - near[1])
                best = gap if best is None else min(best, gap)
        return float("inf") if best is None else best

    def routed_net(value, near):
        nets = routed_nets.get(value)
        if not nets:
            return None
        return min(nets, key=lambda net: (distance(net, near), net))

    # Walk each changed cone back to logic that exists, and list the gates that don't.
    new_cells = []
    new_nets = {}
    used = {}
    inverter = next(master for master in sorted(functions) if master.startswith("INVx1_") and master.endswith("_L"))

    def existing(value, near):
        key = (value, near)
        if key not in used and simulation.informative(value, args.least):
            target = routed_net(value, near)
            if target is not None:
                used[key] = target
        return used.get(key)

    # A new register has no place yet. It is expected at the middle of the registers that it reads and that
    # read it, through logic, of those that the routed design has.
    def related_registers(start_nets, forward):
        found = set()
        seen = set()
        nets = list(start_nets)
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            if forward:
                cells = [name for name, pin in patched.loads.get(net, [])]
            else:
                cells = [patched.driver[net][0]] if net in patched.driver else []
            for name in cells:
                master, connections = patched.cells[name]
                if patched.sequential(name):
                    found.add(name)
                    continue
                for cell_pin, cell_net in connections.items():
                    if (cell_pin in outputs[master]) == forward:
                        nets.append(cell_net)
        return found

    def expected_place(name):
        master, connections = patched.cells[name]
        inputs = [net for pin, net in connections.items() if pin not in outputs[master]]
        results = [net for pin, net in connections.items() if pin in outputs[master]]
        points = sorted(places[register_key(other)] for other in
                        related_registers(inputs, False) | related_registers(results, True)
                        if register_key(other) in places)
        if not points:
            sys.exit(f"error: new register {name} reads and feeds no register of the routed design")
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        return (xs[len(xs) // 2], ys[len(ys) // 2])

    routed_places = {}
    for name in routed.cells:
        key = register_key(name)
        if name in places and key not in routed_places:
            routed_places[key] = places[name]
    places.update(routed_places)
    new_places = {key: expected_place(patched_registers[key]) for key in added_registers}
    new_outputs = {}

    def add_net():
        name = f"{args.prefix}net_{len(new_nets)}"
        new_nets[name] = True
        return name

    def carry(net, near):
        value = patched_values[net]
        target = existing(value, near)
        if target is not None:
            return target
        if ("net", net) in used:
            return used[("net", net)]
        name, pin = patched.driver.get(net, (None, None))
        if name is not None and register_key(name) in new_places:
            if net not in new_outputs:
                new_outputs[net] = add_net()
            used[("net", net)] = new_outputs[net]
            return new_outputs[net]
        complement = existing(value ^ simulation.mask, near)
        if complement is not None:
            new_net = add_net()
            new_cells.append((f"{args.prefix}cell_{len(new_cells)}", inverter, {"A": complement, "Y": new_net}))
            used[("net", net)] = new_net
            return new_net
        name, pin = patched.driver[net]
        if patched.sequential(name):
            sys.exit(f"error: register output {name}/{pin} has no match in the routed design")
        new_net = add_net()
        used[("net", net)] = new_net
        master, connections = patched.cells[name]
        pins = {}
        for cell_pin, cell_net in connections.items():
            pins[cell_pin] = new_net if cell_pin == pin else carry(cell_net, near)
        new_cells.append((f"{args.prefix}cell_{len(new_cells)}", master, pins))
        return new_net

    reconnect = []
    for old, pin, net in changed:
        reconnect.append((old, pin, carry(net, places[old])))

    # Give each new register its output net and carry the cone of its data input.
    new_registers = []
    for key in added_registers:
        name = patched_registers[key]
        master, connections = patched.cells[name]
        pins = {}
        for pin, net in sorted(connections.items()):
            if pin == "CLK":
                continue
            if pin in outputs[master]:
                if net not in new_outputs:
                    new_outputs[net] = add_net()
                pins[pin] = new_outputs[net]
            else:
                pins[pin] = carry(net, new_places[key])
        new_registers.append((key, master, new_places[key], pins))

    taken = set(routed.cells) | set(routed.driver)
    for name, master, pins in new_cells:
        if name in taken:
            sys.exit(f"error: the name {name} is taken in the routed design")

    # Check the edits: the new gates on the routed values must give each changed register the patched next
    # state on every pattern.
    values = dict(routed_values)
    for key, master, place, pins in new_registers:
        name = patched_registers[key]
        for pin, net in patched.cells[name][1].items():
            if pin in outputs[master]:
                values[pins[pin]] = patched_values[net]
    for name, master, pins in new_cells:
        inputs = {pin: values[net] for pin, net in pins.items() if pin not in functions[master]}
        for pin, function in functions[master].items():
            values[pins[pin]] = function(inputs, simulation.mask) & simulation.mask
    for (old, pin, net), (name, _, new_net) in zip(changed, reconnect):
        if values[new_net] != patched_values[net]:
            sys.exit(f"error: the edits give {name}/{pin} another value than the patched netlist")
    for key, master, place, pins in new_registers:
        name = patched_registers[key]
        for pin, net in patched.cells[name][1].items():
            if pin != "CLK" and pin not in outputs[master] and values[pins[pin]] != patched_values[net]:
                sys.exit(f"error: the edits give the new register {key}/{pin} another value than the patched netlist")
    print(f"the edits give the {len(reconnect)} changed register inputs and the {len(new_registers)} new registers "
          f"their patched values on {args.patterns} patterns")

    with open(args.out, "w") as handle:
        for name, master, pins in new_cells:
            handle.write("cell {%s} %s {%s}\n" % (name, master,
                         " ".join("%s {%s}" % (pin, net) for pin, net in sorted(pins.items()))))
        for key, master, place, pins in new_registers:
            handle.write("register {%s} %s {%d %d} {%s}\n" % (patched_registers[key], master, place[0], place[1],
                         " ".join("%s {%s}" % (pin, net) for pin, net in sorted(pins.items()))))
        for name, pin, net in reconnect:
            handle.write("connect {%s} %s {%s}\n" % (name, pin, net))
    existing_nets = {net for key, net in used.items() if key[0] != "net"}
    print(f"new registers: {len(new_registers)}, new cells: {len(new_cells)}, new nets: {len(new_nets)}, "
          f"existing nets used: {len(existing_nets)}")
    for name, master, pins in new_cells:
        print(f"  {name} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))
    for key, master, place, pins in new_registers:
        print(f"  {key} {master} at {place[0]} {place[1]} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))
    for name, pin, net in reconnect:
        print(f"  {name}/{pin} to {net}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
