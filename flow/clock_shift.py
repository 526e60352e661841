#!/usr/bin/env python3
"""Clock arrivals of a changed layout against its base"""

import sys


def read(path):
    arrivals = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if len(fields) != 4 or fields[2] not in ("register", "sram", "gate"):
                raise SystemExit(f"FAIL  {path} line {number} is not 'pin clock kind arrival': {line.strip()}")
            arrivals[fields[0]] = (fields[1], float(fields[3]), fields[2])
    if not arrivals:
        raise SystemExit(f"FAIL  {path} holds no arrival")
    return arrivals


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: clock_shift.py BASE CHANGED TOLERANCE_PS CLOCK:SKEW_PS[,CLOCK:SKEW_PS]")
    base = read(sys.argv[1])
    changed = read(sys.argv[2])
    tolerance = float(sys.argv[3])
    bounds = {clock: float(value) for clock, value in (entry.split(":") for entry in sys.argv[4].split(","))}
    failures = 0

    # Base registers keep their arrival
    missing = [name for name in base if name not in changed]
    shifts = sorted(((abs(changed[name][1] - arrival), name, arrival, changed[name][1])
                     for name, (clock, arrival, kind) in base.items() if name in changed), reverse=True)
    worst = shifts[0] if shifts else (0.0, "none", 0.0, 0.0)
    moved = [entry for entry in shifts if entry[0] > tolerance]
    print(f"      base pins: {len(base)}, largest shift {worst[0]:.2f} ps at {worst[1]} ({worst[2]:.1f} to {worst[3]:.1f})")
    for shift, name, before, after in moved[:10]:
        print(f"      {name}: {before:.1f} to {after:.1f} ps")
    if missing or moved:
        print(f"FAIL  {len(moved)} base clock pins moved by more than {tolerance} ps, {len(missing)} missing")
        failures += 1
    else:
        print(f"pass  every base clock pin within {tolerance} ps of the base")

    # New registers fall within the skew bound of their clock's base spread
    # The SRAMs' early branch and the clock gates are left out of the spread
    # A clock without a bound is stated, not judged.
    for clock in sorted({entry[0] for entry in base.values()}):
        spread = [arrival for name, (source, arrival, kind) in base.items() if source == clock and kind == "register"]
        skew = bounds.get(clock)
        if skew is None:
            new = [arrival for name, (source, arrival, kind) in changed.items() if name not in base and source == clock]
            if new:
                print(f"note  {len(new)} new {clock} pins from {min(new):.1f} to {max(new):.1f} ps, "
                      f"base registers {min(spread):.1f} to {max(spread):.1f} ps, not bounded")
            continue
        low, high = min(spread) - skew, max(spread) + skew
        new = [(arrival, name) for name, (source, arrival, kind) in changed.items() if name not in base and source == clock]
        if not new:
            continue
        outside = [(arrival, name) for arrival, name in new if not low <= arrival <= high]
        earliest, latest = min(new)[0], max(new)[0]
        text = (f"{len(new)} new {clock} pins from {earliest:.1f} to {latest:.1f} ps, "
                f"base registers {min(spread):.1f} to {max(spread):.1f} ps and {skew} ps either side")
        if outside:
            for arrival, name in outside[:10]:
                print(f"      {name}: {arrival:.1f} ps")
            print(f"FAIL  {text}: {len(outside)} outside")
            failures += 1
        else:
            print(f"pass  {text}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
