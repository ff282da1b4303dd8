#!/usr/bin/env python3
"""Scale the delays of an SDF file by the mode's timing derates.

flow/handoff/timing_model.tcl writes the block's delays as SDF, scales them
here and reads them back, so that the Liberty model carries the derates that
the timing model writer sets aside. Early (min) values take the early
factor and late (max) values the late one; typical values are left as they
are. Cell delays (IOPATH, conditional ones too) take a cell type's own
factor where the mode names one, else the design's; interconnect delays
take the design's net factor. Timing checks (SETUP, HOLD, WIDTH, ...) are
not derated, as the timer does not derate them without -cell_check.

Usage: derate_sdf.py IN OUT --cell EARLY LATE --net EARLY LATE
                     [--cell-type NAME EARLY LATE]...
Every line with a delay must parse; anything else fails the run.
"""

import argparse
import re
import sys

TRIPLE = re.compile(r"\(([-+0-9.eE]*):([-+0-9.eE]*):([-+0-9.eE]*)\)")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)\s*$')


def scale(value, factor):
    if value == "":
        return ""
    return f"{float(value) * factor:.6f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdf_in")
    parser.add_argument("sdf_out")
    parser.add_argument("--cell", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"))
    parser.add_argument("--net", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"))
    parser.add_argument("--cell-type", nargs=3, action="append", default=[], metavar=("NAME", "EARLY", "LATE"))
    args = parser.parse_args()

    own = {name: (float(early), float(late)) for name, early, late in args.cell_type}
    counts = {"cell": 0, "net": 0, "own": 0}
    seen_types = set()
    cell_type = None
    in_check = False
    with open(args.sdf_in) as source, open(args.sdf_out, "w") as target:
        for number, line in enumerate(source, 1):
            match = CELLTYPE.match(line)
            if match:
                cell_type = match.group(1)
                in_check = False
            stripped = line.lstrip()
            if stripped.startswith("(TIMINGCHECK"):
                in_check = True
            elif stripped.startswith("(DELAY"):
                in_check = False
            if "IOPATH" in line or "INTERCONNECT" in line:
                if in_check:
                    sys.exit(f"derate_sdf: line {number}: a delay inside a timing check: {line.strip()}")
                if "INTERCONNECT" in line:
                    early, late = args.net
                    kind = "net"
                elif cell_type in own:
                    early, late = own[cell_type]
                    kind = "own"
                    seen_types.add(cell_type)
                else:
                    early, late = args.cell
                    kind = "cell"
                line, found = TRIPLE.subn(
                    lambda m: f"({scale(m.group(1), early)}:{m.group(2)}:{scale(m.group(3), late)})", line)
                if not found:
                    sys.exit(f"derate_sdf: line {number}: no delay triple: {line.strip()}")
                counts[kind] += found
            target.write(line)
    missing = sorted(set(own) - seen_types)
    if missing:
        sys.exit(f"derate_sdf: no delay of cell type {', '.join(missing)} in {args.sdf_in}")
    if not counts["cell"] or not counts["net"]:
        sys.exit(f"derate_sdf: no cell or no net delay in {args.sdf_in}")
    print(f"derate_sdf: {counts['cell']} cell, {counts['own']} own-factor cell and {counts['net']} net delay "
          f"triples scaled into {args.sdf_out}")


if __name__ == "__main__":
    main()
