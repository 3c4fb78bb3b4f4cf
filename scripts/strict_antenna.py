#!/usr/bin/env python3
"""Antenna check of a GDS with a stricter count of protection diodes.

The kit's antenna deck exempts every gate whose net has a diode anywhere,
even where only a higher metal joins the diode to the net; while the lower
metals are etched, such a diode protects nothing. Sign-off's antenna check
and the kit's deck then pass nets that break rule Ant.b (cumulative metal
to gate area) during manufacture. This script writes a copy of the kit's
deck, changed at run time so that a diode counts only for the ratio of a
layer whose connectivity already reaches it, runs it on one GDS, and lists
every gate over the rule.

The kit's deck is read from $PDK_ROOT and never copied into the project;
each edit must match the deck exactly once, or the check fails.

Usage: strict_antenna.py GDS TOPCELL OUT_DIR [--threads N]
Exit status 0 when no gate breaks a rule, 1 when one does, 2 when the
check cannot run.
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET


def deck_path():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("strict_antenna: PDK_ROOT is not set")
    return os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                        "rule_decks", "antenna.drc")


def stricter_deck(text, rule_dir):
    """The kit's deck with the diode counted per layer; each edit once."""
    edits = [
        # Rule files are found beside the kit's deck, not beside the copy
        (r"^\s*script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)\s*$",
         "script_dir = '%s'" % rule_dir),
        # Each layer's ratio sees the diodes that its own connectivity reaches
        (r"\{ var => eval\(layer\.to_s\) \}",
         "{ 'd' => diode, var => eval(layer.to_s) }"),
        (r"\"put\('#\{ratio_name\}', area\(#\{var\}\) / area\)\"",
         "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
        # No net is exempt as a whole for a diode joined anywhere
        (r"\"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)\"",
         "\"put('has_diode', 0)\""),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, lambda _m, r=replacement: r, text, flags=re.M)
        if count != 1:
            raise SystemExit("strict_antenna: the kit's deck matched %r %d times, not once"
                             % (pattern, count))
    return text


def violations(report):
    """Gates over a rule: {polygon: (rules, worst cumulative ratio)}."""
    root = ET.parse(report).getroot()
    gates = collections.OrderedDict()
    for item in root.iter("item"):
        rule = item.find("category").text.strip("'")
        values = [v.text or "" for v in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        if polygon is None:
            raise SystemExit("strict_antenna: an item of %s has no polygon" % report)
        worst = 0.0
        for value in values:
            match = re.match(r"\[#(sum_\w+)\] float: ([0-9.eE+-]+)$", value)
            if match:
                worst = max(worst, float(match.group(2)))
        rules, old = gates.get(polygon, (set(), 0.0))
        rules.add(rule)
        gates[polygon] = (rules, max(old, worst))
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("out_dir")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit("strict_antenna: %s is missing" % args.gds)
    kit_deck = deck_path()
    with open(kit_deck) as handle:
        text = handle.read()
    os.makedirs(args.out_dir, exist_ok=True)
    deck = os.path.join(args.out_dir, "strict_antenna.drc")
    with open(deck, "w") as handle:
        handle.write(stricter_deck(text, os.path.dirname(kit_deck)))

    # Pass absolute paths, because KLayout takes a relative report path from
    # the folder of the layout it reads, which differs behind a linked build
    report = os.path.abspath(os.path.join(args.out_dir, "%s.lyrdb" % args.topcell))
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", "threads=%d" % args.threads,
               "-rd", "input=%s" % os.path.abspath(args.gds), "-rd", "topcell=%s" % args.topcell,
               "-rd", "report=%s" % report]
    with open(os.path.join(args.out_dir, "%s.log" % args.topcell), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(report):
        print("strict_antenna: klayout ended with %d and report %s %s"
              % (result.returncode, report, "written" if os.path.isfile(report) else "missing"))
        return 2

    gates = violations(report)
    lines = ["strict_antenna: %s (%s), %d gates over a rule"
             % (args.gds, args.topcell, len(gates))]
    for polygon, (rules, worst) in gates.items():
        lines.append("  %s  worst cumulative ratio %.2f  %s"
                     % (polygon, worst, " ".join(sorted(rules))))
    summary = "\n".join(lines)
    print(summary)
    with open(os.path.join(args.out_dir, "%s.txt" % args.topcell), "w") as handle:
        handle.write(summary + "\n")
    return 1 if gates else 0


if __name__ == "__main__":
    sys.exit(main())
