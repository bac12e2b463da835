#!/usr/bin/env python3
# power of each SRAM against its budget, from the partition's sign-off power run, beside the
# floor that the SRAM liberty sets and the SRAM clocks counted on the sustained workload

import argparse
import json
import os
import re
import sys

BUDGETS_MW = {"fakeram7_128x64": 2.0, "fakeregfile_64x64": 2.5}
# instances in one partition: two retry copies and one voq memory in each of four ports
INSTANCES = {"fakeram7_128x64": 8, "fakeregfile_64x64": 4}
PARTITIONS = 8
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FULL_RATE_CELLS = 32.0

# clocked cycles per slot at full rate. A slot is four cycles, and each retry SRAM holds
# 64 bits of every beat, so the copy of a new cell or the read of a resend clocks it in
# every cycle. The voq memory reads and writes back one word for the dequeue and one for
# the enqueue.
SLOT_CYCLES = 4
FLOOR_CYCLES = {
    ("fakeram7_128x64", "clk"): 4,
    ("fakeregfile_64x64", "rclk"): 2,
    ("fakeregfile_64x64", "wclk"): 2,
}

ESTIMATE_NOTE = "estimate: the SRAM liberty is a placeholder with a fixed energy on every clock edge"

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\]|\\.)*"|[-+\w.!\[\]]+|[(){}:;,]', re.S)
CLOCK_LINE = re.compile(r"SRAM clocks (\S+) (\S+): (\d+) pins clocked in (\d+) to (\d+) of (\d+) cycles, most at (\S+)$")


class InputError(Exception):
    pass


# liberty groups as (kind, arguments, attributes, subgroups)
def parse_liberty(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"missing input {path}: {error.strerror}")
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"cannot parse {path} line {line}")
        word = match.group()
        position = match.end()
        if not (word.isspace() or word.startswith("/*") or word.startswith("\\")):
            tokens.append(word)

    def group_body(index, outermost=False):
        attributes, groups = {}, []
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            if index + 1 < len(tokens) and tokens[index + 1] == ":":
                end = tokens.index(";", index + 2)
                attributes.setdefault(name, []).append(" ".join(tokens[index + 2:end]).strip('"'))
                index = end + 1
            elif index + 1 < len(tokens) and tokens[index + 1] == "(":
                close = tokens.index(")", index + 2)
                arguments = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
                if close + 1 < len(tokens) and tokens[close + 1] == "{":
                    inner, index = group_body(close + 2)
                    groups.append((name, arguments) + inner)
                    index += 1
                else:
                    attributes.setdefault(name, []).append(arguments)
                    index = close + 1
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
            else:
                raise InputError(f"cannot parse {path} near '{' '.join(tokens[index:index + 4])}'")
        if (index >= len(tokens)) != outermost:
            raise InputError(f"cannot parse {path}: a group is not closed")
        return (attributes, groups), index

    try:
        (attributes, groups), index = group_body(0, outermost=True)
    except ValueError:
        raise InputError(f"cannot parse {path}: an attribute is not closed")
    if len(groups) != 1 or groups[0][0] != "library":
        raise InputError(f"{path} holds no single library group")
    return groups[0]


def numbers(values, path, what):
    try:
        return [float(word) for argument in values for word in argument.replace('"', "").split(",") if word.strip()]
    except ValueError:
        raise InputError(f"{path}: {what} values are not numbers")


def sram_model(path, cell_name):
    """Energy in pJ charged on one rising plus one falling edge of each clock pin, and leakage in mW."""
    library = parse_liberty(path)
    attributes, groups = library[2], library[3]
    units = (attributes.get("voltage_unit"), attributes.get("capacitive_load_unit"), attributes.get("leakage_power_unit"))
    if units != (["1V"], [["1", "pf"]], ["1uW"]):
        raise InputError(f"{path}: units {units} are not 1V, 1pf and 1uW, for which energies are in pJ")
    cells = [group for group in groups if group[0] == "cell" and group[1] == [cell_name]]
    if len(cells) != 1:
        raise InputError(f"{path} holds no cell {cell_name}")
    cell = cells[0]
    leakage = cell[2].get("cell_leakage_power")
    if not leakage:
        raise InputError(f"{path}: {cell_name} has no cell_leakage_power")
    leakage_mw = numbers(leakage, path, "leakage")[0] * 1e-3

    clocks = {}
    for pin in cell[3]:
        if pin[0] != "pin" or pin[2].get("clock") != ["true"]:
            continue
        powers = [group for group in pin[3] if group[0] == "internal_power"]
        if len(powers) != 1 or "when" in powers[0][2]:
            raise InputError(f"{path}: clock pin {pin[1][0]} charges its edges by condition, the floor takes a fixed energy")
        energy = 0.0
        for edge in ("rise_power", "fall_power"):
            tables = [group for group in powers[0][3] if group[0] == edge]
            if len(tables) != 1 or "values" not in tables[0][2]:
                raise InputError(f"{path}: clock pin {pin[1][0]} has no {edge} table")
            energy += min(numbers(tables[0][2]["values"][0], path, edge))
        clocks[pin[1][0]] = energy
    if not clocks:
        raise InputError(f"{path}: {cell_name} has no clock pin")
    return clocks, leakage_mw


def read_bench(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise InputError(f"missing input {path}: {error.strerror}")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        raise InputError(f"{path} is not a passing bench run: {verdicts or 'no verdict'}")
    rate = None
    clocks = {}
    for line in lines:
        if line.startswith("FIGURE cells_per_slot"):
            try:
                rate = float(line.split()[2])
            except (IndexError, ValueError):
                raise InputError(f"{path}: cannot parse '{line}'")
        if line.startswith("SRAM clocks"):
            match = CLOCK_LINE.match(line)
            if not match:
                raise InputError(f"{path}: cannot parse '{line}'")
            key = (match[1], match[2])
            if key in clocks:
                raise InputError(f"{path}: {key[0]} {key[1]} reported twice")
            clocks[key] = {
                "pins": int(match[3]), "fewest": int(match[4]), "most": int(match[5]),
                "cycles": int(match[6]), "busiest": match[7],
            }
    if rate is None:
        raise InputError(f"{path} has no cells_per_slot figure")
    return rate, clocks


def read_period(path):
    try:
        with open(path) as stream:
            design = json.load(stream)
        return float(next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"))
    except OSError as error:
        raise InputError(f"missing input {path}: {error.strerror}")
    except (json.JSONDecodeError, KeyError, StopIteration, TypeError, ValueError):
        raise InputError(f"cannot read the period of clk from {path}")


def floors(arguments):
    """Floor in mW for each SRAM cell, after judging the workload's clocks against it."""
    period_ns = read_period(arguments.design)
    models = {}
    for path in arguments.liberty:
        cell_name = os.path.basename(path).removesuffix(".lib")
        if cell_name not in BUDGETS_MW:
            raise InputError(f"{path} is not the liberty of an SRAM of the partition")
        models[cell_name] = sram_model(path, cell_name)
    for cell_name in BUDGETS_MW:
        if cell_name not in models:
            raise InputError(f"no liberty of {cell_name} among {' '.join(arguments.liberty)}")
    rate, clocks = read_bench(arguments.bench)

    failures = 0
    if rate < FULL_RATE_CELLS:
        print(f"FAIL {arguments.bench}: {rate:.2f} cells per slot, the floor holds at {FULL_RATE_CELLS:g}")
        failures += 1
    result = {}
    for cell_name, (energies, leakage_mw) in models.items():
        clock_mw = 0.0
        for pin, energy in sorted(energies.items()):
            floor = FLOOR_CYCLES.get((cell_name, pin))
            measured = clocks.get((cell_name, pin))
            if floor is None:
                raise InputError(f"{cell_name} clock pin {pin} has no floor in this check")
            if measured is None:
                raise InputError(f"{arguments.bench} reports no clocks of {cell_name} {pin}")
            pins = PARTITIONS * INSTANCES[cell_name]
            if measured["pins"] != pins or measured["cycles"] <= 0 or measured["cycles"] % SLOT_CYCLES:
                raise InputError(f"{arguments.bench}: {cell_name} {pin} counted on {measured['pins']} pins "
                                 f"({pins} in the block) over {measured['cycles']} cycles")
            clock_mw += energy * floor / (SLOT_CYCLES * period_ns)
            slots = measured["cycles"] // SLOT_CYCLES
            fewest, most = measured["fewest"] / slots, measured["most"] / slots
            verdict = "PASS" if most <= floor and fewest >= floor else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {cell_name} {pin}: clocked {fewest:.3f} to {most:.3f} times per slot on the workload "
                  f"({measured['fewest']} to {measured['most']} of {measured['cycles']} cycles), "
                  f"floor {floor} at full rate, {energy:.3f} pJ per cycle")
            if most > floor:
                print(f"  {measured['most'] - floor * slots} clocked cycles beyond the floor at {measured['busiest']}")
            elif fewest < floor:
                print("  fewer clocked cycles than full rate needs: the floor or the count is wrong")
        result[cell_name] = clock_mw + leakage_mw
        print(f"  floor {cell_name}: {clock_mw:.3f} mW at the clock pins and {leakage_mw:.3f} mW leakage, "
              f"{result[cell_name]:.3f} mW at {period_ns:g} ns")
    return result, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="log of the bench's test=workload run")
    parser.add_argument("--liberty", required=True, nargs="+", help="liberty of each SRAM")
    parser.add_argument("--design", required=True, help="design file with the period of clk")
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    if not arguments.runs:
        print("FAIL give the sign-off run folder of the partition")
        return 1
    try:
        floor_mw, failures = floors(arguments)
    except InputError as error:
        print(f"FAIL {error}")
        return 1

    for run in arguments.runs:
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
            print(f"{verdict} {report.get('top', run)} {instance} ({master}): {milliwatts:.3f} mW "
                  f"(at most {budget:g} mW, floor {floor_mw[master]:.3f} mW, estimate)")

        for master, instances in found.items():
            if len(instances) != INSTANCES[master]:
                print(f"FAIL {table_path}: {len(instances)} instances of {master}, {INSTANCES[master]} in the partition")
                failures += 1
        print(f"  {ESTIMATE_NOTE}, {sum(len(instances) for instances in found.values())} SRAMs in {table_path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
