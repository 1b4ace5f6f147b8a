#!/usr/bin/env python3
"""Hold buffers, threshold mix, utilization and region density of a layout."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, Report, number, read_def, read_lef, read_pending, read_settings, tcl_words  # noqa: E402

MACRO = "fakeregfile_128x64"

# Hold repair names its buffers hold<N>.
HOLD_BUFFER = re.compile(r"^hold\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--hold-share", type=float, default=0.10, help="largest hold buffer share of cell area")
    parser.add_argument("--slvt-share", type=float, help="largest SLVT share of cells; default from the settings")
    parser.add_argument("--density", type=float, help="largest utilization and region density; default from the settings")
    parser.add_argument("--pending", help="pending list whose own items count as listed failures")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", MACRO + ".lef")]

    print(f"reading {arguments.settings}")
    settings = read_settings(arguments.settings)
    masters = read_lef(lefs)
    print(f"reading {arguments.def_path}")
    layout = read_def(arguments.def_path)
    report = Report(read_pending(arguments.pending))

    dbu = layout["dbu"]
    row_boxes = []
    for words in layout["rows"]:
        x, y = float(words[3]) / dbu, float(words[4]) / dbu
        row_boxes.append((x, y, x + int(words[7]) * float(words[11]) / dbu, y + 0.27))
    core = [min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes)]
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # cells by kind
    logic, taps, fill, macros = {}, {}, {}, {}
    for name, (master, x, y, orient) in layout["components"].items():
        if master not in masters:
            raise CheckError(f"no LEF for {master} of {name}")
        if x is None:
            report.result("placement", False, f"{name} is not placed")
            continue
        width, height = masters[master]["size"]
        entry = {"master": master, "area": width * height,
                 "box": (x / dbu, y / dbu, x / dbu + width, y / dbu + height)}
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            macros[name] = entry
        elif kind.startswith("CORE WELLTAP"):
            taps[name] = entry
        elif kind.startswith("CORE SPACER") or master.startswith("FILLER"):
            fill[name] = entry
        else:
            logic[name] = entry
    cell_area = sum(cell["area"] for cell in logic.values())
    print(f"{len(logic)} cells of {cell_area:.1f} um2, {len(taps)} taps, {len(fill)} fillers, {len(macros)} macros")
    if not logic:
        raise CheckError("the layout has no cells")

    # spare cells, each cluster with one cell of every kind and its tie cell
    prefix = settings.get("spare_prefix")
    spare_area = 0.0
    if prefix is not None:
        words = tcl_words(settings["spare_cells"])
        kinds = dict(zip(words[0::2], words[1::2]))
        kinds["tie"] = settings["spare_tie"]
        clusters = int(number(settings, "spare_columns")) * int(number(settings, "spare_rows"))
        spares = {name.replace("\\", ""): cell for name, cell in logic.items()
                  if name.replace("\\", "").startswith(prefix)}
        found = {kind: 0 for kind in kinds}
        wrong = []
        for name, cell in spares.items():
            kind = name.rsplit("_", 1)[-1]
            if kinds.get(kind) != cell["master"]:
                wrong.append(name)
            else:
                found[kind] += 1
        spare_area = sum(cell["area"] for cell in spares.values())
        mix = ", ".join(f"{found[kind]} {kind} ({kinds[kind].split('_')[0]})" for kind in kinds if kind != "tie")
        count = sum(found[kind] for kind in kinds if kind != "tie")
        report.result("spare cells", not wrong and all(found[kind] == clusters for kind in kinds),
                      f"{count} in {clusters} clusters: {mix}, with {found['tie']} tie cells, "
                      f"{spare_area:.1f} um2 in all" + (f", {len(wrong)} of another master such as {wrong[0]}" if wrong else ""))

    # hold buffers
    hold = [cell for name, cell in logic.items() if HOLD_BUFFER.match(name.replace("\\", ""))]
    hold_area = sum(cell["area"] for cell in hold)
    share = hold_area / cell_area
    report.result("hold buffers", share < arguments.hold_share,
                  f"{len(hold)} buffers of {hold_area:.1f} um2, {share:.2%} of cell area, under {arguments.hold_share:.0%}")

    # threshold mix
    slvt = sum(1 for cell in logic.values() if cell["master"].endswith("_SL"))
    most = arguments.slvt_share if arguments.slvt_share is not None else number(settings, "max_slvt_share")
    report.result("threshold mix", slvt / len(logic) <= most,
                  f"{slvt} of {len(logic)} cells SLVT ({slvt / len(logic):.1%}), at most {most:.0%}")

    # utilization, as cells, taps and macros over the core
    limit = arguments.density if arguments.density is not None else number(settings, "max_region_density")
    used = cell_area + sum(cell["area"] for cell in taps.values()) + sum(cell["area"] for cell in macros.values())
    utilization = used / (core_width * core_height)
    report.result("utilization", utilization <= limit,
                  f"{utilization:.1%} of {core_width:.2f} x {core_height:.2f} um, spare cells "
                  f"{spare_area / (core_width * core_height):.2%} of it, at most {limit:.0%}")

    # region density, cells and taps over the area outside the macro halos
    halo = number(settings, "macro_halo")
    scale_x = core_width / number(settings, "reference_width")
    scale_y = core_height / number(settings, "reference_height")
    regions = tcl_words(settings["regions"])
    placed = list(logic.values()) + list(taps.values())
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
        inside = 0.0
        for cell in placed:
            centre_x = (cell["box"][0] + cell["box"][2]) / 2
            centre_y = (cell["box"][1] + cell["box"][3]) / 2
            if box[0] <= centre_x < box[2] and box[1] <= centre_y < box[3]:
                inside += cell["area"]
        free = area - blocked
        density = inside / free if free > 0 else math.inf
        worst = max(worst, density)
        lines.append(f"  {region:<12} free {free:8.1f} um2, cells {inside:8.1f} um2, density {density:.1%}")
    report.result("region density", worst <= limit, f"highest {worst:.1%}, limit {limit:.0%}\n" + "\n".join(lines))

    print(f"{report.failures} checks failed, {report.listed_failures} more listed as open in the pending list"
          if report.failures or report.listed_failures else "all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL check could not run: {error}")
        sys.exit(1)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL check could not run: {error!r}")
        sys.exit(1)
