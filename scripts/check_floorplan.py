#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

REFERENCE_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
CORE_CLOCK = "clk"
APB_CLOCK = "pclk"
MACRO = "fakeregfile_128x64"


class CheckError(Exception):
    pass


# settings

def tcl_words(text):
    """Split Tcl text into words, keeping braced groups whole."""
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
        elif char == "{":
            depth = 0
            start = index + 1
            while index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth != 0:
                raise CheckError("unbalanced braces in the settings")
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_settings(path):
    settings = {}
    text = open(path).read()
    statement = ""
    for line in text.splitlines():
        if not statement and (not line.strip() or line.strip().startswith("#")):
            continue
        statement += line + "\n"
        if statement.count("{") != statement.count("}"):
            continue
        words = tcl_words(statement)
        statement = ""
        if len(words) != 3 or words[0] != "set":
            raise CheckError(f"unparsed settings line: {line.strip()}")
        settings[words[1]] = words[2]
    if statement:
        raise CheckError("settings end inside a braced value")
    return settings


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise CheckError(f"setting {name} is missing or not a number")


# LEF

def read_lef(paths):
    """Cell sizes, classes and pin directions."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# DEF

def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(),
              "wire_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            words = stripped.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(value) for value in re.findall(r"-?\d+", stripped)]
                layout["die"] = values[:4]
            elif words[0] == "ROW":
                layout["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text = statement.strip()
        statement = ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, _, x, y, orient = match.groups()
                layout["components"][name] = (master, float(x), float(y), orient)
            elif re.match(r"- (\S+) (\S+)", text):
                name, master = re.match(r"- (\S+) (\S+)", text).groups()
                layout["components"][name] = (master, None, None, None)
        elif section == "PINS":
            name = re.match(r"- (\S+)", text).group(1)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            layers = set(re.findall(r"\+ LAYER (\S+)", text))
            use = re.search(r"\+ USE (\S+)", text)
            net = re.search(r"\+ NET (\S+)", text)
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            layout["pins"][name] = {
                "direction": direction.group(1) if direction else "INPUT",
                "location": (float(placed.group(1)), float(placed.group(2))) if placed else None,
                "layers": layers,
                "use": use.group(1) if use else "SIGNAL",
                "net": net.group(1) if net else None,
            }
        elif section == "NETS":
            name = re.match(r"- (\S+)", text).group(1)
            head = text.split(" + ")[0]
            layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
            layout["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))
        elif section == "SPECIALNETS":
            layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))
    if "die" not in layout or "dbu" not in layout or not layout["rows"]:
        raise CheckError("the DEF has no units, die area or rows")
    return layout


class Report:
    def __init__(self, listed=()):
        self.failures = 0
        self.listed = set(listed)
        self.listed_failures = 0

    def result(self, name, ok, text):
        # A failed item stays a failure; it only stops counting against the run while the pending list names it.
        key = name.replace(" ", "_")
        if ok:
            print(f"PASS {name}: {text}")
        elif key in self.listed:
            print(f"FAIL, listed {name}: {text}")
            self.listed_failures += 1
        else:
            print(f"FAIL {name}: {text}")
            self.failures += 1


def read_pending(path):
    """Keys of the project's own open items, the pending lines whose key has no colon."""
    keys = []
    if path:
        with open(path) as pending:
            for line in pending:
                fields = line.split()
                if fields and ":" not in fields[0]:
                    keys.append(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--pending", help="pending list whose own items count as listed failures")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    lefs = arguments.lef or [os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", MACRO + ".lef")]

    print(f"reading {arguments.settings}")
    settings = read_settings(arguments.settings)
    print(f"reading {len(lefs)} LEF files")
    masters = read_lef(lefs)
    print(f"reading {arguments.def_path}")
    layout = read_def(arguments.def_path)
    report = Report(read_pending(arguments.pending))

    dbu = layout["dbu"]
    die = [value / dbu for value in layout["die"]]
    row_boxes = []
    for words in layout["rows"]:
        x, y = float(words[3]) / dbu, float(words[4]) / dbu
        count = int(words[7])
        step = float(words[11]) / dbu
        row_boxes.append((x, y, x + count * step, y + 0.27))
    core = [min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes)]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    print(f"die {die[2]:.3f} x {die[3]:.3f} um, core {core_width:.3f} x {core_height:.3f} um")

    cells = {}
    macros = {}
    for name, (master, x, y, orient) in layout["components"].items():
        if master not in masters:
            raise CheckError(f"no LEF for {master} of {name}")
        if x is None:
            report.result("placement", False, f"{name} is not placed")
            continue
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        entry = {"master": master, "box": box, "orient": orient, "area": width * height}
        if masters[master]["class"].startswith("BLOCK"):
            macros[name.replace("\\", "")] = entry
        else:
            cells[name] = entry

    # utilization
    target = number(settings, "core_utilization")
    limit = number(settings, "max_region_density")
    aspect = number(settings, "core_aspect")
    used = sum(cell["area"] for cell in cells.values()) + sum(macro["area"] for macro in macros.values())
    utilization = used / (core_width * core_height)
    report.result("utilization", target - 0.03 <= utilization <= limit,
                  f"{utilization:.1%} of the core, against a start of {target:.0%} and at most {limit:.0%}")
    report.result("aspect", abs(core_width / core_height - aspect) <= 0.02 * aspect,
                  f"{core_width / core_height:.3f} wide against {aspect}")

    # threshold mix, physical cells aside
    logic = [cell["master"] for cell in cells.values() if not masters[cell["master"]]["class"].startswith("CORE WELLTAP")]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = slvt / len(logic) if logic else 1.0
    most = number(settings, "max_slvt_share")
    report.result("threshold mix", share <= most, f"{slvt} of {len(logic)} cells SLVT ({share:.1%}), at most {most:.0%}")

    # macros: count, grid, orientation, places
    grid_x, grid_y = 0.054, 0.27
    expected = defaultdict(list)
    for name in macros:
        bank = re.match(r"g_bank\[(\d+)\]\.u_queue_bank\.u_(flags|links)_ram\.", name)
        leaf = re.match(r"g_leaf\[(\d+)\]\.u_ready_map\.u_leaf_ram\.", name)
        wheel = re.match(r"u_timing_wheel\.u_(heads|tails)_ram\.", name)
        if bank:
            expected[name] = ["MY" if int(bank.group(1)) % 2 == 0 else "N", "bank", bank.group(2)]
        elif leaf:
            expected[name] = ["MY" if int(leaf.group(1)) % 2 == 0 else "N", "leaf", ""]
        elif wheel:
            expected[name] = ["N", "wheel", wheel.group(1)]
        else:
            expected[name] = [None, "unknown", ""]
    report.result("macro count", len(macros) >= 18, f"{len(macros)} register file macros")
    halo = number(settings, "macro_halo")
    gap = number(settings, "column_gap")
    for name, macro in sorted(macros.items()):
        box = macro["box"]
        orient_wanted, role, kind = expected[name]
        orient = {"FN": "MY", "N": "N"}.get(macro["orient"], macro["orient"])
        faults = []
        if role == "unknown":
            faults.append("name fits no macro of the floorplan")
        if orient != orient_wanted:
            faults.append(f"orientation {macro['orient']}, wanted {'FN' if orient_wanted == 'MY' else orient_wanted}")
        off_x = (box[0] - core[0]) / grid_x
        off_y = (box[1] - core[1]) / grid_y
        if abs(off_x - round(off_x)) > 1e-3 or abs(off_y - round(off_y)) > 1e-3:
            faults.append("off the placement grid")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append("outside the core")
        if role == "leaf" and core[3] - box[3] >= grid_y:
            faults.append(f"{core[3] - box[3]:.3f} um below the north edge")
        if role == "bank" and kind == "links" and box[1] - core[1] > 1e-6:
            faults.append("links macro not on the south edge")
        if role == "bank" and kind == "flags":
            below = [other for other_name, other in macros.items() if other_name == name.replace("flags", "links")]
            if not below or abs(below[0]["box"][0] - box[0]) > 1e-6 or box[1] - below[0]["box"][3] < gap - 1e-6:
                faults.append("flags macro not over its links macro")
        if role == "wheel" and core[2] - box[2] >= grid_x:
            faults.append("not at the east edge")
        for other_name, other in macros.items():
            other_box = other["box"]
            if other_name != name and box[0] < other_box[2] and other_box[0] < box[2] \
                    and box[1] < other_box[3] and other_box[1] < box[3]:
                faults.append(f"overlaps {other_name}")
        report.result("macro", not faults, f"{name} {macro['orient']} at ({box[0]:.3f}, {box[1]:.3f})"
                      + (": " + ", ".join(faults) if faults else ""))

    # halos
    intruders = []
    for name, cell in cells.items():
        box = cell["box"]
        for macro_name, macro in macros.items():
            keep = macro["box"]
            if box[0] < keep[2] + halo - 1e-6 and keep[0] - halo + 1e-6 < box[2] \
                    and box[1] < keep[3] + halo - 1e-6 and keep[1] - halo + 1e-6 < box[3]:
                intruders.append(f"{name} in the halo of {macro_name}")
    report.result("halos", not intruders, f"{len(intruders)} cells inside a {halo} um macro halo"
                  + ("".join("\n  " + text for text in intruders[:10])))

    # pins
    sides = tcl_words(settings["pin_sides"])
    corner = number(settings, "scan_corner_length")
    misplaced = []
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] == "SIGNAL"}
    for name, pin in signal_pins.items():
        if pin["location"] is None:
            misplaced.append(f"{name} is not placed")
            continue
        x, y = pin["location"][0] / dbu, pin["location"][1] / dbu
        edges = []
        if x <= 0.5:
            edges.append("west")
        if x >= die[2] - 0.5:
            edges.append("east")
        if y <= 0.5:
            edges.append("south")
        if y >= die[3] - 0.5:
            edges.append("north")
        wanted = [side for side, pattern in zip(sides[0::2], sides[1::2]) if re.match(pattern, name)]
        if len(wanted) != 1:
            misplaced.append(f"{name} fits {len(wanted)} pin groups")
            continue
        side = wanted[0]
        if side == "south_west":
            ok = "south" in edges and x <= corner
        elif side == "south_east":
            ok = "south" in edges and x >= die[2] - corner
        else:
            ok = side in edges
        if name == "clk":
            ok = ok and abs(y - (core[1] + core[3]) / 2) <= 0.05 * core_height
        if not ok:
            misplaced.append(f"{name} at ({x:.3f}, {y:.3f}), wanted {side}")
    report.result("pin sides", not misplaced and bool(signal_pins),
                  f"{len(signal_pins) - len(misplaced)} of {len(signal_pins)} signal pins on their edges"
                  + "".join("\n  " + text for text in misplaced[:10]))

    # routing layers
    signal_low, signal_high = settings["signal_layers"].split("-")
    supply_layers = set(tcl_words(settings["power_layers"]))
    supply_pin_layers = set()
    for pin in layout["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            supply_pin_layers |= pin["layers"]
    faults = []
    if REFERENCE_LAYERS.index(signal_high) > REFERENCE_LAYERS.index(TOP_SIGNAL_LAYER):
        faults.append(f"signal layers reach {signal_high}")
    if supply_layers != SUPPLY_LAYERS or supply_pin_layers != SUPPLY_LAYERS:
        faults.append(f"supply pins on {' '.join(sorted(supply_pin_layers)) or 'no layer'}")
    high_wires = [layer for layer in layout["wire_layers"]
                  if REFERENCE_LAYERS.index(layer) > REFERENCE_LAYERS.index(TOP_SIGNAL_LAYER)]
    if high_wires:
        faults.append(f"signal wires on {sorted(high_wires)}")
    report.result("routing layers", not faults, f"signals {signal_low} to {signal_high}"
                  + (": " + ", ".join(faults) if faults else f", supply pins on {' '.join(sorted(supply_pin_layers))}"))

    # region density
    scale_x = core_width / number(settings, "reference_width")
    scale_y = core_height / number(settings, "reference_height")
    regions = tcl_words(settings["regions"])
    worst = 0.0
    lines = []
    for region, corners in zip(regions[0::2], regions[1::2]):
        x0, y0, x1, y1 = (float(value) for value in corners.split())
        box = (core[0] + x0 * scale_x, core[1] + y0 * scale_y, core[0] + x1 * scale_x, core[1] + y1 * scale_y)
        area = (box[2] - box[0]) * (box[3] - box[1])
        blocked = 0.0
        for macro in macros.values():
            keep = macro["box"]
            width = min(box[2], keep[2] + halo) - max(box[0], keep[0] - halo)
            height = min(box[3], keep[3] + halo) - max(box[1], keep[1] - halo)
            if width > 0 and height > 0:
                blocked += width * height
        cell_area = 0.0
        for cell in cells.values():
            centre_x = (cell["box"][0] + cell["box"][2]) / 2
            centre_y = (cell["box"][1] + cell["box"][3]) / 2
            if box[0] <= centre_x < box[2] and box[1] <= centre_y < box[3]:
                cell_area += cell["area"]
        free = area - blocked
        density = cell_area / free if free > 0 else math.inf
        worst = max(worst, density)
        lines.append(f"  {region:<12} area {area:8.1f} um2, free {free:8.1f} um2, cells {cell_area:8.1f} um2, "
                     f"density {density:.1%}")
    report.result("region density", worst <= limit,
                  f"highest {worst:.1%}, limit {limit:.0%}\n" + "\n".join(lines))

    # scan chains
    check_chains(layout, masters, settings, report)

    print(f"{report.failures} checks failed, {report.listed_failures} more listed as open in the pending list"
          if report.failures or report.listed_failures else "all checks passed")
    return 1 if report.failures else 0


def check_chains(layout, masters, settings, report):
    pin_net = {}
    loads = defaultdict(list)
    drivers = {}
    for net, connections in layout["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
            if component == "PIN":
                direction = layout["pins"][pin]["direction"]
            else:
                direction = masters[layout["components"][component][0]]["pins"].get(pin, "INPUT")
            if direction == ("INPUT" if component == "PIN" else "OUTPUT"):
                drivers[net] = (component, pin)
            else:
                loads[net].append((component, pin))

    def master_of(component):
        return layout["components"][component][0]

    def clock_of(component):
        net = pin_net.get((component, "CLK"))
        for _ in range(16):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            for input_pin in ("CLK", "A"):
                if (source, input_pin) in pin_net:
                    net = pin_net[(source, input_pin)]
                    break
            else:
                return None
        return None

    def buffered_loads(net):
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for component, pin in loads.get(current, []):
                if component != "PIN" and re.match(r"(BUF|INV|HB)", master_of(component)) and pin == "A":
                    output = pin_net.get((component, "Y"))
                    if output:
                        pending.append(output)
                else:
                    found.append((component, pin))
        return found

    def receives_crossing(component, domain):
        nets = [pin_net.get((component, "D"))]
        for _ in range(5):
            following = []
            for net in nets:
                if net is None or net not in drivers:
                    continue
                source, _ = drivers[net]
                if source == "PIN":
                    continue
                if (source, "CLK") in pin_net:
                    if clock_of(source) != domain:
                        return True
                    continue
                following += [pin_net[(source, pin)] for pin, direction in masters[master_of(source)]["pins"].items()
                              if direction == "INPUT" and (source, pin) in pin_net]
            nets = following
        return False

    # Spare flops keep every input tied and belong to no chain.
    spare_prefix = settings.get("spare_prefix")
    scan_flops = {name for name, (master, *_rest) in layout["components"].items() if master.startswith("SDFH")
                  and not (spare_prefix and name.lstrip("\\").startswith(spare_prefix))}
    chains = {}
    seen = set()
    faults = []
    for index in range(int(number(settings, "core_chains")) + 1):
        start = f"scan_in[{index}]"
        net = pin_net.get(("PIN", start))
        members = []
        ended = False
        for _ in range(len(scan_flops) + 2):
            if net is None:
                break
            following = [(component, pin) for component, pin in buffered_loads(net)
                         if pin == "SI" or (component == "PIN" and pin == f"scan_out[{index}]")]
            if any(component == "PIN" for component, _ in following):
                ended = True
                break
            if len(following) != 1:
                faults.append(f"chain {index} branches or breaks after {len(members)} flops")
                break
            flop = following[0][0]
            if flop in seen:
                faults.append(f"chain {index} meets {flop} twice")
                break
            seen.add(flop)
            members.append(flop)
            net = pin_net.get((flop, "QN"))
        if not ended:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
        chains[index] = members

    core_count = int(number(settings, "core_chains"))
    lengths = [len(chains[index]) for index in range(core_count)]
    mean = sum(lengths) / len(lengths) if lengths else 0
    balance = number(settings, "chain_balance")
    if not lengths or mean == 0 or (max(lengths) - min(lengths)) > balance * mean:
        faults.append(f"core chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    missing = scan_flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    for index, members in chains.items():
        wanted = APB_CLOCK if index == core_count else CORE_CLOCK
        wrong = [flop for flop in members if clock_of(flop) != wanted]
        if wrong:
            faults.append(f"chain {index} holds {len(wrong)} flops not on {wanted}, such as {wrong[0]}")
        if members and receives_crossing(members[-1], wanted):
            faults.append(f"chain {index} ends on {members[-1]}, which receives a crossing")
    report.result("scan chains", not faults,
                  "lengths " + " ".join(str(len(chains[index])) for index in sorted(chains))
                  + "".join("\n  " + text for text in faults[:10]))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL check could not run: {error}")
        sys.exit(1)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL check could not run: {error!r}")
        sys.exit(1)
