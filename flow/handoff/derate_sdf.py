#!/usr/bin/env python3
"""Scale the delays of an SDF file by the mode's timing derates.

flow/handoff/timing_model.tcl writes the block's delays as SDF, scales them
here and reads them back, so that the Liberty model carries the derates that
the timing model writer sets aside. Early (min) values take the early
factor and late (max) values the late one; typical values are left as they
are. Cell delays (IOPATH) take a cell type's own factor where the mode names
one, else the design's; interconnect delays take the design's net factor.

Conditional arcs. The kit's cells give one pin pair several arcs, each with
its own condition (sdf_cond), and write_sdf writes one IOPATH for each, the
unconditional one first. The timer that reads the file back annotates the
unconditional IOPATH onto every arc of the pin pair and matches none of the
COND entries, so each arc took the unconditional arc's delay, the slowest:
on r19's models an AO32's fall from B1 read 31.0 ps where flat timing took
20.8 from its fastest condition, and psel's hold was 11.4 ps optimistic.
Each pin pair (with its edge) is therefore written as one unconditional
IOPATH that holds, for each transition, the smallest minimum and the
largest maximum of all its entries: the values that a timer which weighs
every condition takes for the earliest and the latest path. The COND
entries are left out.

Timing checks. The TIMINGCHECK blocks are left out, so that the timer
computes each setup and hold check from the library at the pin's own slew,
as flat timing does; read back, an unconditional check would replace every
conditional one, and the reader gives a hold check its maximum value.

Usage: derate_sdf.py IN OUT --cell EARLY LATE --net EARLY LATE
                     [--cell-type NAME EARLY LATE]...
Every IOPATH and INTERCONNECT line must parse; anything else fails the run.
"""

import argparse
import re
import sys

TRIPLE = re.compile(r"\(([-+0-9.eE]*):([-+0-9.eE]*):([-+0-9.eE]*)\)|\(\)")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)\s*$')
IOPATH = re.compile(r"^\s*\(IOPATH\s+(\((?:posedge|negedge)\s+\S+\)|[^\s()]+)\s+(\S+)\s+(.*?)\)\s*$")


def scale(value, factor):
    if value == "":
        return ""
    return f"{float(value) * factor:.6f}"


def triples_of(text, number):
    """The delay triples of an IOPATH's value list, each as (min, typ, max)
    strings, with None for an empty one ()."""
    values = []
    rest = text.strip()
    while rest:
        match = TRIPLE.match(rest)
        if not match:
            sys.exit(f"derate_sdf: line {number}: unreadable delay list: {text.strip()}")
        values.append(None if match.group(0) == "()" else match.groups())
        rest = rest[match.end():].strip()
    if not values:
        sys.exit(f"derate_sdf: line {number}: an IOPATH without delays")
    return values


def merged(entries, number):
    """One value list from several entries of a pin pair: per transition, the
    smallest minimum and the largest maximum (typical left empty)."""
    # A single value stands for every transition (the kit's set and reset
    # arcs mix one-value and rise-and-fall entries)
    width = max(len(entry) for entry in entries)
    entries = [entry * width if len(entry) == 1 else entry for entry in entries]
    lengths = {len(entry) for entry in entries}
    if len(lengths) != 1:
        sys.exit(f"derate_sdf: line {number}: entries of one pin pair with {sorted(lengths)} transitions")
    result = []
    for position in range(width):
        found = [entry[position] for entry in entries if entry[position] is not None]
        if not found:
            result.append(None)
            continue
        lows = [float(low) for low, _, _ in found if low != ""]
        highs = [float(high) for _, _, high in found if high != ""]
        result.append((min(lows) if lows else None, max(highs) if highs else None))
    return result


def text_of(values, early, late):
    words = []
    for value in values:
        if value is None:
            words.append("()")
            continue
        low, high = value
        words.append("({}::{})".format("" if low is None else f"{low * early:.6f}",
                                        "" if high is None else f"{high * late:.6f}"))
    return " ".join(words)


def depth_change(line):
    return line.count("(") - line.count(")")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdf_in")
    parser.add_argument("sdf_out")
    parser.add_argument("--cell", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"))
    parser.add_argument("--net", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"))
    parser.add_argument("--cell-type", nargs=3, action="append", default=[], metavar=("NAME", "EARLY", "LATE"))
    args = parser.parse_args()

    own = {name: (float(early), float(late)) for name, early, late in args.cell_type}
    counts = {"cell": 0, "net": 0, "own": 0, "entries": 0, "conditional": 0, "checks": 0}
    seen_types = set()
    cell_type = None
    depth = 0
    check_depth = None      # depth at a TIMINGCHECK's opening, while inside it
    absolute_depth = None   # depth inside an ABSOLUTE block, while in it
    pairs = {}              # (from, to) -> list of value lists, in order of appearance
    pending_cond = False
    with open(args.sdf_in) as source, open(args.sdf_out, "w") as target:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            before = depth
            depth += depth_change(line)

            if check_depth is not None:
                if depth <= check_depth:
                    check_depth = None
                continue
            if stripped.startswith("(TIMINGCHECK"):
                counts["checks"] += 1
                if depth > before:
                    check_depth = before
                continue

            match = CELLTYPE.match(line)
            if match:
                cell_type = match.group(1)

            if absolute_depth is None and stripped.startswith("(ABSOLUTE"):
                absolute_depth = depth
                pairs = {}
                target.write(line)
                continue

            if absolute_depth is not None:
                if stripped.startswith("(COND"):
                    if "IOPATH" in stripped or pending_cond:
                        sys.exit(f"derate_sdf: line {number}: unexpected COND form: {stripped}")
                    pending_cond = True
                    continue
                if "IOPATH" in stripped:
                    text = stripped
                    if pending_cond:
                        # The COND's closing parenthesis ends the line
                        if not text.endswith(")"):
                            sys.exit(f"derate_sdf: line {number}: COND entry without its close: {text}")
                        text = text[:-1]
                        counts["conditional"] += 1
                        pending_cond = False
                    match = IOPATH.match(text)
                    if not match:
                        sys.exit(f"derate_sdf: line {number}: unreadable IOPATH: {stripped}")
                    key = (match.group(1), match.group(2))
                    pairs.setdefault(key, []).append(triples_of(match.group(3), number))
                    counts["entries"] += 1
                    continue
                if pending_cond:
                    sys.exit(f"derate_sdf: line {number}: COND without its IOPATH")
                if "INTERCONNECT" in stripped:
                    early, late = args.net
                    line, found = TRIPLE.subn(
                        lambda m: "()" if m.group(0) == "()" else
                        f"({scale(m.group(1), early)}:{m.group(2)}:{scale(m.group(3), late)})", line)
                    if not found:
                        sys.exit(f"derate_sdf: line {number}: no delay triple: {stripped}")
                    counts["net"] += found
                    target.write(line)
                    continue
                if depth < absolute_depth:
                    # The ABSOLUTE block closes: its pin pairs, merged
                    if pairs:
                        if cell_type in own:
                            early, late = own[cell_type]
                            kind = "own"
                            seen_types.add(cell_type)
                        else:
                            early, late = args.cell
                            kind = "cell"
                        indent = " " * 4
                        for (start, end), entries in pairs.items():
                            values = merged(entries, number)
                            target.write(f"{indent}(IOPATH {start} {end} {text_of(values, early, late)})\n")
                            counts[kind] += sum(1 for value in values if value is not None)
                    absolute_depth = None
                    target.write(line)
                    continue
                sys.exit(f"derate_sdf: line {number}: unexpected line in a delay block: {stripped}")

            if "IOPATH" in line or "INTERCONNECT" in line:
                sys.exit(f"derate_sdf: line {number}: a delay outside a delay block: {stripped}")
            target.write(line)
    if depth != 0 or check_depth is not None or absolute_depth is not None:
        sys.exit(f"derate_sdf: {args.sdf_in} ends inside a block (depth {depth})")
    missing = sorted(set(own) - seen_types)
    if missing:
        sys.exit(f"derate_sdf: no delay of cell type {', '.join(missing)} in {args.sdf_in}")
    if not counts["cell"] or not counts["net"]:
        sys.exit(f"derate_sdf: no cell or no net delay in {args.sdf_in}")
    print(f"derate_sdf: {counts['cell']} cell, {counts['own']} own-factor cell and {counts['net']} net delay "
          f"triples scaled into {args.sdf_out}; {counts['entries']} IOPATH entries ({counts['conditional']} "
          f"conditional) merged by pin pair; {counts['checks']} timing check blocks left out")


if __name__ == "__main__":
    main()
