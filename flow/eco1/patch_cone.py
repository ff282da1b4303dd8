#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# patch_cone.py : new registers' logic cones from the resynthesized netlist
# -----------------------------------------------------------------------------
"""Writes the cells that the ECO adds, as JSON for flow/eco1/eco.tcl.

The cone of each named register's D pin is traced back through the
resynthesized netlist until it reaches a register, a port or a constant.
Registers outside the list and ports are the cone's boundary: they exist in
release 1.0's database under the same names, and the ECO script connects to
them there.
"""

import argparse
import glob
import gzip
import json
import re
import sys


def liberty_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


def read_netlist(path):
    """Cells as {name: (type, {pin: net})}, assigns as {lhs: rhs}, ports."""
    cells, assigns, ports = {}, {}, set()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        match = re.match(r"^(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)$", statement)
        if match:
            name = unescape(match.group(3))
            if match.group(2):
                high, low = map(int, re.findall(r"\d+", match.group(2)))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
            continue
        match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement)
        if match:
            assigns[normal(match.group(1))] = normal(match.group(2))
            continue
        match = re.match(r"^(?:module\s+\S+\s*\(.*?\)\s*)?(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", match.group(3)):
            pins[pin] = normal(net)
        cells[unescape(match.group(2))] = (match.group(1), pins)
    return cells, assigns, ports


def unescape(name):
    name = name[1:] if name.startswith("\\") else name
    return name.replace("\\[", "[").replace("\\]", "]")


def normal(net):
    net = net.strip()
    net = unescape(net.strip())
    return re.sub(r"\s+\[", "[", net).replace(" ", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--registers", required=True, help="regular expression of the new registers' names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = liberty_directions(sorted(glob.glob(f"{args.lib_dir}/*.lib")))
    cells, assigns, ports = read_netlist(args.netlist)

    def resolve(net):
        seen = set()
        while net in assigns and net not in seen:
            seen.add(net)
            net = assigns[net]
        return net

    # Driver of every net
    drivers = {}
    for name, (kind, pins) in cells.items():
        if kind not in directions:
            sys.exit(f"patch_cone: no Liberty cell {kind} for {name}")
        for pin, net in pins.items():
            if directions[kind].get(pin) == "output" and net:
                drivers[resolve(net)] = (name, pin)

    def is_register(kind):
        return kind.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))

    targets = sorted(name for name, (kind, _) in cells.items()
                     if re.fullmatch(args.registers, name) and is_register(kind))
    if not targets:
        sys.exit(f"patch_cone: no register matches {args.registers}")

    new_cells, boundary = {}, {}
    queue = list(targets)
    while queue:
        name = queue.pop()
        if name in new_cells:
            continue
        kind, pins = cells[name]
        new_cells[name] = kind
        for pin, net in pins.items():
            if directions[kind].get(pin) != "input" or not net:
                continue
            if is_register(kind) and pin != "D":
                continue
            net = resolve(net)
            if re.fullmatch(r"1'b[01]|1'h[01]", net):
                continue
            if net in ports:
                boundary[net] = {"port": net}
                continue
            if net not in drivers:
                sys.exit(f"patch_cone: net {net} at {name}/{pin} has no driver")
            driver, driver_pin = drivers[net]
            driver_kind = cells[driver][0]
            if is_register(driver_kind) and driver not in targets:
                boundary[net] = {"register": driver, "pin": driver_pin}
            else:
                queue.append(driver)

    out_cells = []
    for name in sorted(new_cells):
        kind, pins = cells[name]
        connections = {}
        for pin, net in pins.items():
            if not net:
                continue
            net = resolve(net)
            if directions[kind].get(pin) == "output" and net not in drivers:
                continue
            connections[pin] = net
        out_cells.append({"name": name, "master": kind, "pins": connections,
                          "register": name in targets})

    with open(args.out, "w") as handle:
        json.dump({"cells": out_cells, "boundary": boundary,
                   "registers": targets}, handle, indent=1)
    print(f"patch_cone: {len(out_cells)} cells ({len(targets)} registers), "
          f"{len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
