#!/usr/bin/env python3
# share of slvt cells among the standard cells of each level, from its DEF

import re
import sys

SLVT_LIMIT_PCT = 25.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def share(path):
    try:
        stream = open(path)
    except OSError as error:
        return None, f"missing input {path}: {error.strerror}"
    design = None
    declared = None
    masters = []
    with stream:
        in_components = False
        for line in stream:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) < 3:
                    return None, f"{path}: cannot parse component line {line.strip()!r}"
                masters.append(fields[2])
    if design is None or declared is None:
        return None, f"{path}: no DESIGN or COMPONENTS section"
    if len(masters) != declared:
        return None, f"{path}: {len(masters)} components read, {declared} declared"

    cells = [master for master in masters if STANDARD_CELL.search(master) and not PHYSICAL_ONLY.match(master)]
    slvt = [master for master in cells if master.endswith("_SL")]
    if not cells:
        return None, f"{path}: no standard cell"
    return (design, len(slvt), len(cells)), None


def main(paths):
    if not paths:
        print("FAIL no DEF given")
        return 1
    failures = 0
    for path in paths:
        result, error = share(path)
        if error:
            print(f"FAIL {error}")
            failures += 1
            continue
        design, slvt, cells = result
        percent = 100.0 * slvt / cells
        verdict = "PASS" if percent <= SLVT_LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {design}: {slvt} of {cells} cells slvt, {percent:.2f}% (at most {SLVT_LIMIT_PCT:g}%) in {path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
