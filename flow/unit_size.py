#!/usr/bin/env python3
"""Size table: cells and area of each unit synthesized alone, and of the block.

Reads results.txt (cells, area) and cells.txt (cell list) of each synthesis
folder given, and of the block's folder after --block. Macro cells (the SRAMs)
are counted apart: "cells" and "std area" are standard cells only. Any folder
whose reports are missing or unreadable fails the script.
"""
import argparse
import re
import sys
from pathlib import Path


def read_unit(folder):
    folder = Path(folder)
    results = (folder / "results.txt").read_text()
    total = re.search(r"^cells (\d+)$", results, re.M)
    area = re.search(r"^area ([0-9.]+)$", results, re.M)
    slack = re.search(r"^worst slack (-?[0-9.]+)$", results, re.M)
    if not (total and area and slack):
        raise ValueError(f"{folder}/results.txt: cells, area or worst slack missing")
    macro_cells = 0
    macro_area = 0.0
    seen = 0
    for line in (folder / "cells.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and re.match(r"^(sg13g2_|RM_IHPSG13)", fields[2]):
            seen += int(fields[0])
            if fields[2].startswith("RM_IHPSG13"):
                macro_cells += int(fields[0])
                macro_area += float(fields[1])
    if seen != int(total.group(1)):
        raise ValueError(f"{folder}/cells.txt lists {seen} cells against {total.group(1)} in results.txt")
    return {
        "cells": int(total.group(1)) - macro_cells,
        "area": float(area.group(1)) - macro_area,
        "macros": macro_cells,
        "slack": float(slack.group(1)),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="the whole block's synthesis folder")
    parser.add_argument("units", nargs="+", help="one synthesis folder per unit")
    args = parser.parse_args()
    rows = []
    try:
        for folder in args.units:
            rows.append((Path(folder).name, read_unit(folder)))
        block = read_unit(args.block)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"{'unit':<26}{'cells':>9}{'std area um2':>15}{'macros':>8}{'slack ns':>10}")
    for name, row in rows:
        print(f"{name:<26}{row['cells']:>9}{row['area']:>15.0f}{row['macros']:>8}{row['slack']:>10.3f}")
    print(f"{'sum of units':<26}{sum(r['cells'] for _, r in rows):>9}{sum(r['area'] for _, r in rows):>15.0f}")
    print(f"{'block':<26}{block['cells']:>9}{block['area']:>15.0f}{block['macros']:>8}{block['slack']:>10.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
