#!/usr/bin/env python3
# length and inversion of every scan chain of a netlist, as plusargs for the shift testbench

import argparse
import functools
import gzip
import itertools
import re
import sys
from collections import defaultdict

# repair buffers between two scan elements; a chain that crosses the top's
# band to its west end passes about 20 of them
MAX_BUFFER_DEPTH = 32


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.sequential = False

    def output_pins(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def input_pins(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            stream = open_text(path)
        except OSError as error:
            fail(f"missing input {path}: {error.strerror}")
        cell = None
        pin = None
        in_ff = False
        with stream:
            for line in stream:
                line = line.strip()
                if not line or line[0] not in "bcdflnps":
                    continue
                if match := re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', line):
                    cell = cells.setdefault(match[1], Cell(match[1]))
                    pin = None
                    in_ff = False
                elif cell is None:
                    continue
                elif match := re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line):
                    pin = re.sub(r"\[\d+\]$", "", match[2])
                    in_ff = False
                elif match := re.match(r'direction\s*:\s*"?(\w+)', line):
                    if pin is not None:
                        cell.directions.setdefault(pin, match[1])
                elif match := re.match(r'function\s*:\s*"([^"]*)"', line):
                    if pin is not None:
                        cell.functions[pin] = match[1]
                elif match := re.match(r'ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', line):
                    cell.state = (match[1], match[2])
                    cell.sequential = True
                    in_ff = True
                    pin = None
                elif re.match(r"(latch|statetable)\s*\(", line) or line.startswith("clock_gating_integrated_cell"):
                    cell.sequential = True
                elif match := re.match(r'next_state\s*:\s*"([^"]*)"', line):
                    if in_ff:
                        cell.next_state = match[1]
    if not cells:
        fail("no cell found in the liberty files")
    return cells


def compile_function(text):
    """Liberty function to a Python predicate over a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(text)
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "True" if token == "1" else "False"
        elif re.match(r"[A-Za-z_]", token):
            result = f"v[{token!r}]"
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} != {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} and {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} or {conjunction()})"
        return result

    code = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    names = sorted(set(re.findall(r"v\['([^']+)'\]", code)))
    return eval(f"lambda v: bool({code})"), names


@functools.lru_cache(maxsize=None)
def polarity(text, variable):
    """0 when text is positive unate in variable, 1 when negative, None otherwise."""
    function, names = compile_function(text)
    if variable not in names:
        return None
    others = [name for name in names if name != variable]
    rises = falls = False
    for values in itertools.product((False, True), repeat=len(others)):
        env = dict(zip(others, values))
        low = function(env | {variable: False})
        high = function(env | {variable: True})
        rises |= high and not low
        falls |= low and not high
    if rises and not falls:
        return 0
    if falls and not rises:
        return 1
    return None


# netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.parent = {}
        self.loads = defaultdict(list)
        self.drivers = {}

    def root(self, net):
        parent = self.parent
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[first] = second

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def expression_bits(module, text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in text[1:-1].split(","):
            bits.extend(expression_bits(module, part))
        return bits
    if re.match(r"\d+'[bB][01]+$", text):
        value = text.split("'")[1][1:]
        return [f"1'b{digit}" for digit in value]
    if match := re.match(r"^(\\\S+|[\w$]+)\s*\[(\d+)\]$", text):
        return [f"{identifier(match[1])}[{match[2]}]"]
    if match := re.match(r"^(\\\S+|[\w$]+)\s*\[(\d+):(\d+)\]$", text):
        name, msb, lsb = identifier(match[1]), int(match[2]), int(match[3])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return module.bits(identifier(text))


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"missing input {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for body in re.split(r"\bendmodule\b", text):
            if not body.strip():
                continue
            statements = body.split(";")
            header = re.match(r"\s*module\s+(\\\S+|[\w$]+)", statements[0])
            if not header:
                fail(f"{path}: cannot parse the text before {statements[0].strip()[:60]!r}")
            module = Module(identifier(header[1]))
            modules[module.name] = module
            for statement in statements[1:]:
                statement = statement.strip()
                if not statement:
                    continue
                if match := re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S):
                    for name in match[4].split(","):
                        name = identifier(name)
                        if match[2] is not None:
                            module.vectors[name] = (int(match[2]), int(match[3]))
                        if match[1] != "wire":
                            module.ports[name] = match[1]
                elif match := re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S):
                    left = expression_bits(module, match[1])
                    right = expression_bits(module, match[2])
                    if len(left) != len(right):
                        fail(f"{path}: assign of unequal widths in {module.name}: {statement[:80]}")
                    for first, second in zip(left, right):
                        module.join(first, second)
                elif match := re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S):
                    pins = {}
                    for pin, net in re.findall(r"\.\s*(\\\S+\s|[\w$]+)\s*\(([^()]*)\)", match[3]):
                        pins[identifier(pin)] = net
                    module.instances.append(Instance(identifier(match[1]), identifier(match[2]), pins))
                else:
                    fail(f"{path}: cannot parse in {module.name}: {statement[:80]!r}")
    return modules


def connect(modules, cells):
    """Expand every instance pin to bits and index the loads and drivers of each net."""
    for module in modules.values():
        for index, instance in enumerate(module.instances):
            if instance.master in modules:
                child = modules[instance.master]
                directions = child.ports
                widths = {name: child.bits(name) for name in child.ports}
            elif instance.master in cells:
                directions = cells[instance.master].directions
                widths = None
            else:
                fail(f"no liberty cell or module for {instance.master} ({module.name}/{instance.name})")
            expanded = {}
            for pin, text in instance.pins.items():
                nets = expression_bits(module, text)
                if widths is not None and pin in widths:
                    names = widths[pin]
                elif len(nets) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(nets) - 1 - offset}]" for offset in range(len(nets))]
                if len(names) != len(nets):
                    fail(f"{module.name}/{instance.name}: pin {pin} has {len(names)} bits and {len(nets)} nets")
                direction = directions.get(pin)
                if direction is None:
                    fail(f"{instance.master} has no pin {pin} ({module.name}/{instance.name})")
                for name, net in zip(names, nets):
                    expanded[name] = net
                    root = module.root(net)
                    if direction == "output":
                        module.drivers[root] = (index, name)
                    else:
                        module.loads[root].append((index, name))
            instance.pins = expanded


# chains

def scan_pin(cell):
    return "SI" if "SI" in cell.directions else "D"


def flop_stage(cell):
    """Inversion from the chain input to the output of a flop, from its liberty."""
    pin = scan_pin(cell)
    into_state = polarity(cell.next_state or "", pin) if cell.next_state else None
    for output in cell.output_pins():
        function = cell.functions.get(output, "")
        for offset, variable in enumerate(cell.state):
            if function.strip("() ") == variable:
                if into_state is None:
                    return output, None
                return output, into_state ^ offset
    return None, None


def is_flop(cells, master):
    cell = cells.get(master)
    return cell is not None and cell.state is not None


def next_stage(modules, cells, module, net, chain):
    """The next scan element after net, with the inversion of the cells between."""
    target = module.root(f"scan_out[{chain}]") if f"scan_out[{chain}]" in module.bits("scan_out") else None
    frontier = [(module.root(net), 0)]
    seen = {frontier[0][0]}
    for _ in range(MAX_BUFFER_DEPTH + 1):
        found = []
        following = []
        for root, inverted in frontier:
            if root == target:
                found.append(("port", None, None, inverted))
            for index, pin in module.loads.get(root, []):
                instance = module.instances[index]
                master = instance.master
                if master in modules:
                    if pin.startswith("scan_in["):
                        found.append(("block", instance, pin, inverted))
                    continue
                cell = cells[master]
                if cell.state is not None:
                    if pin == scan_pin(cell):
                        found.append(("flop", instance, pin, inverted))
                    continue
                if cell.sequential:
                    continue
                outputs = [name for name in cell.output_pins() if name in cell.functions]
                if len(outputs) != 1:
                    continue
                step = polarity(cell.functions[outputs[0]], pin)
                out_net = instance.pins.get(outputs[0])
                if out_net is None:
                    continue
                out_root = module.root(out_net)
                if len(cell.input_pins()) == 1:
                    if step is not None and out_root not in seen:
                        seen.add(out_root)
                        following.append((out_root, inverted ^ step))
                    continue
                # a multiplexer that takes the chain into a flop without a scan input
                for load_index, load_pin in module.loads.get(out_root, []):
                    load = module.instances[load_index]
                    load_cell = cells.get(load.master)
                    if load_cell is not None and load_cell.state is not None and "SI" not in load_cell.directions and load_pin == "D":
                        if step is None:
                            fail(f"the chain passes {module.name}/{instance.name} ({master}) with no fixed polarity")
                        found.append(("flop", load, load_pin, inverted ^ step))
        if found:
            if len(found) > 1:
                names = ", ".join(f"{kind} {item.name if item else 'scan_out'}" for kind, item, _, _ in found)
                fail(f"{module.name}: chain {chain} forks after net {net}: {names}")
            return found[0]
        frontier = following
        if not frontier:
            break
    return None


def trace(modules, cells, module, chain, partition_chains, visited, copies):
    net = f"scan_in[{chain}]"
    if net not in module.bits("scan_in"):
        fail(f"{module.name} has no port scan_in[{chain}]")
    length = 0
    inverted = 0
    while True:
        stage = next_stage(modules, cells, module, net, chain)
        if stage is None:
            fail(f"{module.name}: chain {chain} stops at net {net} after {length} flops")
        kind, instance, pin, step = stage
        inverted ^= step
        if kind == "port":
            return length, inverted
        if kind == "block":
            index = int(pin[len("scan_in["):-1])
            if index != chain:
                fail(f"{module.name}: chain {chain} enters {instance.name} at {pin}")
            key = (instance.name, index)
            if key in copies:
                fail(f"{module.name}: chain {chain} enters {instance.name} at {pin} twice")
            copies.add(key)
            inner_length, inner_inverted = partition_chains[instance.master][index]
            length += inner_length
            inverted ^= inner_inverted
            net = instance.pins.get(f"scan_out[{index}]")
            if net is None:
                fail(f"{module.name}: {instance.name} scan_out[{index}] is unconnected")
            continue
        if instance.name in visited:
            fail(f"{module.name}: chain {chain} meets {instance.name} a second time")
        visited.add(instance.name)
        output, stage_inverted = flop_stage(cells[instance.master])
        if output is None or stage_inverted is None:
            fail(f"cannot tell the scan polarity of {instance.master}")
        length += 1
        inverted ^= stage_inverted
        net = instance.pins.get(output)
        if net is None:
            fail(f"{module.name}: {instance.name} {output} is unconnected")


def flops_of(modules, cells, module):
    return [instance.name for instance in module.instances if is_flop(cells, instance.master)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    cells = read_liberty(options.lib)
    modules = read_netlists(options.netlist)
    if options.top not in modules:
        fail(f"no module {options.top} in {' '.join(options.netlist)}")
    connect(modules, cells)

    # partitions first, so that the top can take their chains whole
    blocks = {instance.master for instance in modules[options.top].instances if instance.master in modules}
    partition_chains = {}
    for name in sorted(blocks):
        block = modules[name]
        visited = set()
        partition_chains[name] = [trace(modules, cells, block, chain, {}, visited, set()) for chain in range(options.chains)]
        flops = flops_of(modules, cells, block)
        if len(visited) != len(flops):
            loose = sorted(set(flops) - visited)
            fail(f"{name}: {len(loose)} of {len(flops)} flops on no chain, first {loose[0]}")
        for chain, (length, inverted) in enumerate(partition_chains[name]):
            print(f"{name} chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}")

    top = modules[options.top]
    visited = set()
    copies = set()
    chains = [trace(modules, cells, top, chain, partition_chains, visited, copies) for chain in range(options.chains)]
    flops = flops_of(modules, cells, top)
    if len(visited) != len(flops):
        loose = sorted(set(flops) - visited)
        fail(f"{options.top}: {len(loose)} of {len(flops)} flops on no chain, first {loose[0]}")
    block_instances = [instance for instance in top.instances if instance.master in modules]
    if len(copies) != len(block_instances) * options.chains:
        fail(f"{options.top}: {len(copies)} partition chains used of {len(block_instances) * options.chains}")
    flop_total = len(flops) + sum(len(flops_of(modules, cells, modules[instance.master])) for instance in block_instances)
    chain_total = sum(length for length, _ in chains)
    if chain_total != flop_total:
        fail(f"{options.top}: chains hold {chain_total} flops of {flop_total}")

    words = [f"+chains={options.chains}"]
    for chain, (length, inverted) in enumerate(chains):
        print(f"{options.top} chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}")
        words += [f"+length{chain}={length}", f"+inverted{chain}={inverted}"]
    with open(options.plusargs, "w") as stream:
        stream.write("\n".join(words) + "\n")
    print(f"PASS {options.chains} chains hold all {flop_total} flops of {options.top}")


if __name__ == "__main__":
    main()
