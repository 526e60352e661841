#!/usr/bin/env python3
"""Compare the flow's routed hold slack with the sign-off's, end by end.

  hold_gap.py FLOW_ENDS_REPORT SIGNOFF_TIMING_FOLDER

The flow's report lists the ends under 20 ps (report_checks -format end).
The sign-off's slack of an end is the lowest over its modes and corners.
"""

import glob
import os
import sys


def fail(message):
    print(f"hold_gap: {message}", file=sys.stderr)
    sys.exit(1)


def flow_ends(path):
    ends = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 4 and words[-1] in ("(MET)", "(VIOLATED)"):
            try:
                slack = float(words[-2])
            except ValueError:
                fail(f"unparsed line: {line.strip()}")
            ends[words[0]] = min(slack, ends.get(words[0], slack))
    if not ends:
        fail(f"no ends read from {path}")
    return ends


def signoff_ends(folder):
    ends = {}
    files = glob.glob(os.path.join(folder, "*", "*", "sta.tsv"))
    if not files:
        fail(f"no sta.tsv below {folder}")
    for path in files:
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "min"]:
                continue
            slack = float(fields[4]) * 1000.0
            end = fields[5]
            ends[end] = min(slack, ends.get(end, slack))
    if not ends:
        fail(f"no hold slack in the sign-off's timing below {folder}")
    return ends


def quantile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


if len(sys.argv) != 3:
    fail(__doc__.strip().splitlines()[2].strip())
flow = flow_ends(sys.argv[1])
signoff = signoff_ends(sys.argv[2])
common = [end for end in flow if end in signoff]
if len(common) < len(flow) / 2:
    fail(f"only {len(common)} of the flow's {len(flow)} ends are in the sign-off's timing")
gaps = sorted(signoff[end] - flow[end] for end in common)
worst = min(common, key=lambda end: signoff[end] - flow[end])
print(f"ends {len(common)} (of {len(flow)} under 20 ps in the flow)")
print(f"gap median {quantile(gaps, 0.5):+.1f} ps, 1% {quantile(gaps, 0.01):+.1f} ps, "
      f"0.1% {quantile(gaps, 0.001):+.1f} ps, worst {gaps[0]:+.1f} ps at {worst}")
print(f"flow {flow[worst]:.1f} ps, sign-off {signoff[worst]:.1f} ps there")
