#!/usr/bin/env python3
"""Next states where an ECO netlist and the frozen netlist differ"""

import argparse
import sys

from eco_cones import Netlist, Simulation, read_functions
from eco_slot_time_hold import next_states


def main():
    parser = argparse.ArgumentParser(description="Show that an ECO netlist computes another next state than the "
                                     "frozen netlist at some register, on random patterns of ports and registers.")
    parser.add_argument("--eco", required=True, help="netlist of the ECO layout")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--control", help="a netlist that must give the frozen next states everywhere, such as "
                        "the frozen design's own layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    outputs = {cell: set(pins) for cell, pins in functions.items()}
    simulation = Simulation(functions, args.patterns, args.seed)
    frozen = Netlist(args.frozen, outputs)
    reference = next_states(frozen, simulation.run(frozen))
    print(f"frozen netlist: {len(frozen.cells)} cells, {len(reference)} register inputs")

    def differing(path):
        netlist = Netlist(path, outputs)
        states = next_states(netlist, simulation.run(netlist))
        common = sorted(set(states) & set(reference))
        if len(common) < len(reference) * 0.99:
            sys.exit(f"error: {path} shares only {len(common)} of {len(reference)} register inputs")
        return common, [key for key in common if states[key] != reference[key]]

    # The method holds when the control gives the frozen next states everywhere.
    if args.control:
        common, differ = differing(args.control)
        print(f"control {args.control}: {len(common)} register inputs compared, {len(differ)} differ")
        if differ:
            sys.exit("error: the control differs from the frozen netlist, so a difference would show nothing")

    common, differ = differing(args.eco)
    print(f"{args.eco}: {len(common)} register inputs compared, {len(differ)} differ")
    for key in differ:
        print(f"  differs: {key[0]}/{key[1]}")
    if not differ:
        print(f"NOT SHOWN: {args.eco} gives the frozen next state at every register on {args.patterns} patterns")
        sys.exit(1)
    print(f"DIFFERS: {len(differ)} register inputs of {args.eco} take other next states than the frozen netlist's")


if __name__ == "__main__":
    main()
