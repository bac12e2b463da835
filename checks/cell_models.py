#!/usr/bin/env python3
# simulation models of the lvt and slvt cells, renamed from the kit's rvt models

import argparse
import glob
import os
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="folder of the kit's rvt cell models")
parser.add_argument("--vt", action="append", required=True, help="suffix of a threshold flavour, such as L or SL")
parser.add_argument("--own", action="append", default=[], help="model of the project that replaces the kit's")
parser.add_argument("--out", required=True)
options = parser.parse_args()

sources = sorted(glob.glob(os.path.join(options.kit, "asap7sc7p5t_*_RVT_*.v")))
if not sources:
    fail(f"missing input: no rvt cell models in {options.kit}")
kit_text = "".join(open(path).read() for path in sources)

own_modules = set()
for path in options.own:
    try:
        own_modules |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    except OSError as error:
        fail(f"missing input {path}: {error.strerror}")


# the project's own model stands in for the kit's cell of the same name
def drop_own(match):
    return "" if match[1] in own_modules else match[0]


os.makedirs(options.out, exist_ok=True)
for vt in options.vt:
    text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", kit_text)
    text = re.sub(r"`celldefine\s*module\s+(\w+).*?endmodule\s*`endcelldefine", drop_own, text, flags=re.S)
    count = len(re.findall(r"^module\s", text, re.M))
    with open(os.path.join(options.out, f"cells_{vt}.v"), "w") as stream:
        stream.write(text)
    print(f"{count} cell models with suffix _{vt}")
