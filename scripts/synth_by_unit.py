#!/usr/bin/env python3
"""Cells and cell area of a hierarchical synthesis report, by unit of the rebinner."""

import argparse
import re
import sys

UNITS = {
    "u_lane0": "rebin_lane x 2",
    "u_lane1": "rebin_lane x 2",
    "u_sequencer": "read_sequencer",
    "u_control": "control_registers",
    "u_buffer": "transpose_buffer",
    "u_ring": "ring_segment",
    "u_tables": "table_store",
    "u_writer": "tile_writer",
}
WRAPPERS = ("sram_512x32", "sram_256x32", "reset_synchronizer")
TOP_ROW = "top level and wrappers"
HEADER = re.compile(r"^=== (.+) ===$")
CELLS = re.compile(r"^\s+(\d+)\s+\S+\s+cells$")
CELL = re.compile(r"^\s+(\d+)\s+(\S+)\s+(sky130_\S+)$")


def read_modules(path):
    modules = {}
    name = None
    with open(path) as handle:
        for line in handle:
            header = HEADER.match(line)
            if header:
                name = header.group(1)
                if name == "design hierarchy":
                    break
                modules[name] = {"cells": None, "area": 0.0, "macros": 0}
                continue
            if name is None:
                continue
            count = CELLS.match(line)
            if count:
                modules[name]["cells"] = int(count.group(1))
                continue
            cell = CELL.match(line)
            if cell:
                if cell.group(3).startswith("sky130_sram_"):
                    modules[name]["macros"] += int(cell.group(1))
                else:
                    modules[name]["area"] += float(cell.group(2))
    for name, figures in modules.items():
        if figures["cells"] is None:
            raise ValueError(f"no cell count for module {name} in {path}")
    return modules


def unit_of(name):
    if "$" not in name:
        return TOP_ROW
    module, instance = name.split("$", 1)
    path = instance.split(".")
    if path[0] != "rebinner" or len(path) < 2:
        raise ValueError(f"unexpected instance {instance}")
    if module in WRAPPERS:
        return TOP_ROW
    if path[1] not in UNITS:
        raise ValueError(f"instance {instance} belongs to no known unit")
    return UNITS[path[1]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="synth_stat.txt of a hierarchical synthesis")
    parser.add_argument("--label", default="cells")
    arguments = parser.parse_args()

    try:
        modules = read_modules(arguments.report)
        rows = {}
        for name, figures in modules.items():
            row = rows.setdefault(unit_of(name), {"cells": 0, "area": 0.0, "macros": 0})
            for key in row:
                row[key] += figures[key]
    except (OSError, ValueError) as error:
        print(f"FAIL synth by unit: {error}")
        return 1

    order = sorted((row for row in rows if row != TOP_ROW), key=lambda row: -rows[row]["cells"]) + [TOP_ROW]
    total_cells = sum(row["cells"] for row in rows.values())
    total_area = sum(row["area"] for row in rows.values())
    print(f"{'unit':<26}{'cells':>8}{'area um2':>12}")
    for row in order:
        print(f"{row:<26}{rows[row]['cells']:>8}{rows[row]['area']:>12.0f}")
    print(f"{'total':<26}{total_cells:>8}{total_area:>12.0f}")
    print(f"macros {sum(row['macros'] for row in rows.values())}, counted among the cells, their area left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
