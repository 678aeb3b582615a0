#!/usr/bin/env python3
import re
import sys


def drop_ports(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"module {top} not found")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"{top} has no port {' '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {name}")
    return text


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST OUT TOP PORT...")
    source, target, top = sys.argv[1:4]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as netlist:
        netlist.write(drop_ports(text, top, sys.argv[4:]))
