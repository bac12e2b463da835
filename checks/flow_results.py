#!/usr/bin/env python3
"""Holds the flow's last reports of a level to zero router violations, no negative slack
and, at the top, the band's clock within its window of the partitions'."""
import math
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) not in (5, 6):
        print("FAIL usage: flow_results.py LEVEL FIGURES DRC_REPORT PENDING [BALANCE]")
        return 1
    level, figures, drc, pending = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4])
    balance = Path(sys.argv[5]) if len(sys.argv) == 6 else None
    listed = pending_keys(pending)
    failures = 0

    for path in (figures, drc) + ((balance,) if balance else ()):
        if not path.exists():
            print(f"FAIL {level}: missing input {path}")
            return 1

    # a slack line with a unit, a missing value or a nan is as bad as a word
    slacks = {}
    for line in figures.read_text().splitlines():
        fields = line.split()
        if not fields or "_wns_" not in fields[0]:
            continue
        try:
            value = float(fields[1]) if len(fields) == 2 else math.nan
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            print(f"FAIL {level}: cannot parse '{line}'")
            return 1
        slacks[fields[0]] = value
    if not any(name.startswith("setup_") for name in slacks) or not any(name.startswith("hold_") for name in slacks):
        print(f"FAIL {level}: no setup or hold slack in {figures}")
        return 1

    # the router writes one marker block per violation, nothing when clean
    markers = sum(1 for line in drc.read_text().splitlines() if line.startswith("violation type"))
    if drc.stat().st_size > 0 and markers == 0:
        print(f"FAIL {level}: {drc} is not empty but holds no marker that this script can read")
        return 1

    # the last line of the balance report gives the worst offset and the window
    offset = None
    if balance:
        for line in balance.read_text().splitlines():
            fields = line.split()
            if fields and fields[0] == "worst_band_offset_ps":
                try:
                    offset, window = float(fields[1]), float(fields[3])
                except (IndexError, ValueError):
                    print(f"FAIL {level}: cannot parse '{line}'")
                    return 1
        if offset is None:
            print(f"FAIL {level}: no worst_band_offset_ps in {balance}")
            return 1

    items = dict(slacks)
    items["router_violations"] = markers
    for name, value in sorted(items.items()):
        key = f"flow-{level}-{name}"
        bad = value > 0 if name == "router_violations" else value < 0
        if not bad:
            print(f"PASS {level} {name} {value}")
        elif key in listed:
            print(f"OPEN {level} {name} {value} (listed as {key})")
        else:
            print(f"FAIL {level} {name} {value}")
            failures += 1

    if offset is not None:
        key = f"flow-{level}-band_offset"
        if abs(offset) <= window:
            print(f"PASS {level} band_offset_ps {offset} (window {window})")
        elif key in listed:
            print(f"OPEN {level} band_offset_ps {offset} (window {window}, listed as {key})")
        else:
            print(f"FAIL {level} band_offset_ps {offset} (window {window})")
            failures += 1

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
