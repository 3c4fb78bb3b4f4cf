#!/usr/bin/env python3
"""Static drop summed over both levels for every slice instance."""

import csv
import re
import sys
from pathlib import Path

# Supply of the typical corner, at which sign-off analyses the drop
SUPPLY_V = 1.20

# The specification's budgets at virus power, in percent of the supply
RAIL_LIMIT_PCT = 1.6
SRAM_LIMIT_PCT = 1.2

SLICES = [f"u_slice_{index}" for index in range(4)]
SRAM_NAME = re.compile(r"^u_deskew\.u_sram_\d\.u_ram$")


def read_drops(path, net):
    """Drop of each row of a voltage file, in volts, by instance."""
    if not path.is_file():
        sys.exit(f"ir_sum: FAIL: {path} does not exist")
    drops = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                sys.exit(f"ir_sum: FAIL: {path} has a row without a voltage: {row}")
            drop = SUPPLY_V - volts if net == "VDD" else volts
            if drop < -1e-6:
                sys.exit(f"ir_sum: FAIL: {path} gives {volts} V, beyond the supply")
            name = row["Instance"].replace("\\", "")
            drops[name] = max(drops.get(name, 0.0), drop)
    if not drops:
        sys.exit(f"ir_sum: FAIL: {path} has no rows")
    return drops


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: ir_sum.py SIGNOFF_FOLDER")
    folder = Path(sys.argv[1])
    failures = 0
    for net in ("VDD", "VSS"):
        slice_drops = read_drops(folder / "rake_slice" / "ir" / f"{net}.voltage.csv", net)
        top_drops = read_drops(folder / "rake_top" / "ir" / f"{net}.voltage.csv", net)

        # Worst drop inside the slice, over its cells and at its SRAM pins
        own_worst = max(slice_drops.values())
        srams = {name: drop for name, drop in slice_drops.items() if SRAM_NAME.match(name)}
        if len(srams) != 4:
            sys.exit(f"ir_sum: FAIL: the slice's {net} file has {len(srams)} SRAMs, not 4")
        sram_worst = max(srams.values())
        print(f"ir_sum: {net} slice alone {100 * own_worst / SUPPLY_V:.3f}%, "
              f"at its SRAMs {100 * sram_worst / SUPPLY_V:.3f}%")

        # Add the top's drop at each slice's supply pins
        for name in SLICES:
            if name not in top_drops:
                sys.exit(f"ir_sum: FAIL: the top's {net} file has no node of {name}")
            rail = 100 * (top_drops[name] + own_worst) / SUPPLY_V
            sram = 100 * (top_drops[name] + sram_worst) / SUPPLY_V
            rail_ok = rail <= RAIL_LIMIT_PCT
            sram_ok = sram <= SRAM_LIMIT_PCT
            failures += (not rail_ok) + (not sram_ok)
            print(f"ir_sum: {net} {name} top {100 * top_drops[name] / SUPPLY_V:.3f}%, "
                  f"rail {rail:.3f}% of {RAIL_LIMIT_PCT}% {'PASS' if rail_ok else 'FAIL'}, "
                  f"SRAM pins {sram:.3f}% of {SRAM_LIMIT_PCT}% {'PASS' if sram_ok else 'FAIL'}")
    print(f"ir_sum: {failures} budgets exceeded")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
