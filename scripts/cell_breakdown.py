#!/usr/bin/env python3
"""Placed cells of a routed level by the step of the flow that added them"""

import argparse
import collections
import re
import sys

# Instance names that the layout steps give their cells
STEPS = (
    ("clock tree", re.compile(r"clkbuf_|clkload")),
    ("hold repair", re.compile(r"hold\d")),
    ("setup repair", re.compile(r"rebuffer\d|split\d|clone\d|gate_sizing")),
    ("electrical repair", re.compile(r"fanout\d|load_slew\d|max_cap\d|max_length\d|wire\d")),
    ("port buffers", re.compile(r"input\d|output\d")),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    counts = collections.Counter()
    inside = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if not inside or len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1], words[2]
            if re.search(r"fill|decap", master):
                counts["fill and decap (not counted)"] += 1
            elif master.startswith("RM_") or not master.startswith("sg13g2_"):
                counts["macros (not counted)"] += 1
            elif "antenna" in master:
                counts["antenna diodes"] += 1
            elif "tap" in master:
                counts["well taps"] += 1
            else:
                step = next((label for label, pattern in STEPS if pattern.match(name)), "synthesized logic")
                counts[step] += 1
    if not inside:
        print(f"cell breakdown: FAIL, no COMPONENTS section in {args.def_file}")
        return 1

    total = sum(number for label, number in counts.items() if "not counted" not in label)
    for label, number in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{label:32} {number:8,}")
    print(f"{'placed cells':32} {total:8,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
