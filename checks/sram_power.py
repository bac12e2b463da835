#!/usr/bin/env python3
# power of each SRAM against its budget, from the partition's sign-off power run

import json
import os
import sys

BUDGETS_MW = {"fakeram7_128x64": 2.0, "fakeregfile_64x64": 2.5}
# instances in one partition: two retry copies and one voq memory in each of four ports
INSTANCES = {"fakeram7_128x64": 8, "fakeregfile_64x64": 4}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# the kit's SRAM liberty charges a fixed energy on every clock edge, whatever the access
ESTIMATE_NOTE = "estimate: the SRAM liberty is a placeholder with 1.35 pJ on every clock edge"


def main(runs):
    if not runs:
        print("FAIL give the sign-off run folder of the partition")
        return 1
    failures = 0
    for run in runs:
        report_path = os.path.join(run, "report.json")
        table_path = os.path.join(run, "power", "instances.tsv")
        try:
            with open(report_path) as stream:
                report = json.load(stream)
            with open(table_path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            print(f"FAIL missing input {error.filename}: {error.strerror}")
            return 1
        except json.JSONDecodeError as error:
            print(f"FAIL cannot parse {report_path}: {error}")
            return 1

        # the table must come from the power check of this report
        check = report.get("checks", {}).get("power")
        if check is None:
            print(f"FAIL {report_path} has no power check")
            return 1
        errors = [item for item in check.get("items", []) if item.get("status") == "error"]
        if errors:
            print(f"FAIL {report_path}: the power check could not run: {errors[0].get('text')}")
            return 1
        if not lines or lines[0].split("\t") != COLUMNS:
            print(f"FAIL {table_path}: header is not {' '.join(COLUMNS)}")
            return 1

        found = {master: set() for master in BUDGETS_MW}
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                print(f"FAIL {table_path} line {number}: {len(fields)} fields")
                return 1
            instance, master = fields[0], fields[1]
            if master not in BUDGETS_MW:
                continue
            try:
                milliwatts = 1e3 * float(fields[5])
            except ValueError:
                print(f"FAIL {table_path} line {number}: total power {fields[5]!r} is not a number")
                return 1
            found[master].add(instance)
            budget = BUDGETS_MW[master]
            verdict = "PASS" if milliwatts <= budget else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {report.get('top', run)} {instance} ({master}): {milliwatts:.3f} mW (at most {budget:g} mW, estimate)")

        for master, instances in found.items():
            if len(instances) != INSTANCES[master]:
                print(f"FAIL {table_path}: {len(instances)} instances of {master}, {INSTANCES[master]} in the partition")
                failures += 1
        print(f"  {ESTIMATE_NOTE}, {sum(len(instances) for instances in found.values())} SRAMs in {table_path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
