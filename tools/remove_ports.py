#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        sys.exit(f"{source}: expected one module, found {len(modules)}")

    # port list of the header
    header = re.search(r"^\s*module\s+\S+?\s*\((.*?)\);", text, re.M | re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if names.count(port) != 1:
            sys.exit(f"{source}: port {port} is not in the header once")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # declarations, which keep the net for the logic that drives it
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit(f"{source}: output {port} is declared {count} times")

    with open(copy, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
