#!/usr/bin/env python3
"""Design description of the patched copy"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Point design.json at a patched copy of the sources.")
    parser.add_argument("design", help="design.json of the frozen design")
    parser.add_argument("copy", help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--folders", nargs="+", default=["rtl", "tb"], help="folders that were copied")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Move a path into the copy when it lies in a copied folder.
    def moved(path):
        if path.split("/", 1)[0] in args.folders:
            return f"{args.copy}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design.get("bench", {})
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = [moved(path) for path in bench[key]]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
