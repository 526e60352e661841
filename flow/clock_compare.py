#!/usr/bin/env python3
"""Compare two clock reports' insertion delays and SRAM arrivals.

  clock_compare.py BASE_REPORT CHANGED_REPORT TOLERANCE_PS

Every numeric field of the register, slew and SRAM rows of each corner must
match within the tolerance, and the rows must be the same.
"""

import re
import sys


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def rows(path):
    found = {}
    corner = None
    for line in open(path):
        match = re.match(r"Clock tree at (\w+)", line)
        if match:
            corner = match.group(1)
            continue
        words = line.split()
        if corner and words and (words[0] in ("clk", "pclk") or words[0].endswith("u_macro")):
            key = (corner, words[0], len(words))
            try:
                found[key] = [float(word) for word in words[1:] if re.match(r"^-?[0-9.]+$", word)]
            except ValueError:
                fail(f"unparsed line in {path}: {line.strip()}")
    if not found:
        fail(f"no clock rows in {path}")
    return found


if len(sys.argv) != 4:
    fail(__doc__.strip().splitlines()[2].strip())
base, changed = rows(sys.argv[1]), rows(sys.argv[2])
tolerance = float(sys.argv[3])
if base.keys() != changed.keys():
    fail(f"the reports hold other rows: {sorted(base.keys() ^ changed.keys())[:4]}")
worst = 0.0
for key in sorted(base):
    for old, new in zip(base[key], changed[key]):
        worst = max(worst, abs(new - old))
        if abs(new - old) > tolerance:
            fail(f"{key[0]} {key[1]}: {old} ps in the base, {new} ps after the change")
print(f"pass  {len(base)} rows of insertion, slew and SRAM arrival equal within {tolerance} ps, at most {worst:.1f} ps apart")
