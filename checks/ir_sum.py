#!/usr/bin/env python3
# static IR drop of the top and one partition added per rail, from the sign-off reports of both levels

import json
import os
import re
import sys

RAILS = ("VDD", "VSS")
TOTAL_LIMIT_PCT = 3.0


def drops(run):
    """Drop in percent of the supply for each rail of one sign-off run."""
    path = os.path.join(run, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise ValueError(f"missing input {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ValueError(f"cannot parse {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check (a {report.get('verdict')} run that left it out)")
    items = {item.get("name"): item for item in check.get("items", [])}
    result = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise ValueError(f"{path}: no item drop/{rail} in the ir check")
        match = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise ValueError(f"{path}: drop/{rail} was not measured: {item.get('text')}")
        result[rail] = (float(match[1]), item["text"])
    return report.get("top", run), result


def main(runs):
    if len(runs) < 2:
        print("FAIL give the sign-off run folders of the top and of the partition")
        return 1
    levels = []
    for run in runs:
        try:
            levels.append(drops(run))
        except ValueError as error:
            print(f"FAIL {error}")
            return 1

    designs = [design for design, _ in levels]
    if len(set(designs)) != len(designs):
        print(f"FAIL the runs are not of different levels: {', '.join(designs)}")
        return 1

    failures = 0
    for rail in RAILS:
        total = 0.0
        for design, result in levels:
            share, text = result[rail]
            total += share
            print(f"  {design} {rail}: {text}")
        verdict = "PASS" if total <= TOTAL_LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        parts = " + ".join(f"{result[rail][0]:.3f}" for _, result in levels)
        print(f"{verdict} {rail}: {parts} = {total:.3f}% of the supply (at most {TOTAL_LIMIT_PCT:g}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
