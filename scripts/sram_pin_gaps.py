# -----------------------------------------------------------------------------
# sram_pin_gaps.py : M4 spacing markers at the SRAM abstracts' own pin gaps
# -----------------------------------------------------------------------------
#
# The kit's fakeram abstracts draw some signal pins on M4 24 nm from one of
# their own supply stripes on the same track (the pin ends at x = 0.024 um,
# the stripe starts at 0.048). The GDS keeps the SRAMs' LEF pins, since the
# layout's metal is traced to every pin, so the deck's M4 horizontal spacing
# rule (40 nm) marks each such gap. This script lists those gaps from the
# LEFs and the DEF's placement, and holds every M4 spacing marker of the
# sign-off run's drc places to them: a marker anywhere else fails, as does a
# missing or unreadable input.
#
# Usage: sram_pin_gaps.py --lef-dir DIR --def FINAL.def --violations FILE MACRO...

import argparse
import sys

RULE = "M4.S.2"
SPACING_UM = 0.040
TOLERANCE_UM = 0.0015
SUPPLY_USES = ("POWER", "GROUND")


def read_lef(path):
    """Size, signal pin rectangles and supply rectangles on M4 of one macro."""
    size = None
    signal, supply = [], []
    pin = use = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin, use, layer = words[1], "SIGNAL", None
            elif key == "USE" and pin:
                use = words[1]
            elif key == "OBS":
                pin = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and pin and layer == "M4":
                rect = tuple(float(value) for value in words[1:5])
                (supply if use in SUPPLY_USES else signal).append((pin, rect))
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, signal, supply


def gaps_of(signal, supply):
    """Gaps under SPACING_UM between a signal pin and a supply stripe on one track."""
    gaps = []
    for pin, (px0, py0, px1, py1) in signal:
        for _, (sx0, sy0, sx1, sy1) in supply:
            if py0 >= sy1 or sy0 >= py1:
                continue
            if 0 < sx0 - px1 < SPACING_UM:
                gaps.append((pin, (px1, max(py0, sy0), sx0, min(py1, sy1))))
            elif 0 < px0 - sx1 < SPACING_UM:
                gaps.append((pin, (sx1, max(py0, sy0), px0, min(py1, sy1))))
    return gaps


def place(rect, origin, orient, size):
    """A macro-relative rectangle in die coordinates (DEF orientations)."""
    x0, y0, x1, y1 = rect
    ox, oy = origin
    width, height = size
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "FS", "S"):
        raise ValueError(f"orientation {orient} not handled")
    return (ox + x0, oy + y0, ox + x1, oy + y1)


def read_components(path, macros):
    """Placed SRAM instances of the DEF: name, macro, origin (um), orientation."""
    units = None
    placed = []
    with open(path) as source:
        inside = False
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-" and len(words) > 2 and words[2] in macros:
                if "(" not in words:
                    raise ValueError(f"{path}: SRAM {words[1]} without a place")
                at = words.index("(")
                origin = (float(words[at + 1]), float(words[at + 2]))
                orient = words[at + 4]
                placed.append((words[1], words[2], origin, orient))
    if units is None:
        raise ValueError(f"{path}: no UNITS")
    return [(name, macro, (x / units, y / units), orient) for name, macro, (x, y), orient in placed]


def read_markers(path):
    markers = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            if words[0] == RULE:
                markers.append(tuple(float(value) for value in words[1:]))
    return markers


def touches(marker, gap):
    mx0, my0, mx1, my1 = marker
    gx0, gy0, gx1, gy1 = gap
    return (gx0 - TOLERANCE_UM <= mx0 and mx1 <= gx1 + TOLERANCE_UM
            and gy0 - TOLERANCE_UM <= my0 and my1 <= gy1 + TOLERANCE_UM)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--violations", required=True)
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    try:
        views = {name: read_lef(f"{args.lef_dir}/{name}.lef") for name in args.macros}
        components = read_components(args.def_file, set(args.macros))
        markers = read_markers(args.violations)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL sram_pin_gaps: {error}")
        return 1
    if not components:
        print(f"FAIL sram_pin_gaps: no SRAM of {', '.join(args.macros)} in {args.def_file}")
        return 1

    gaps = []
    for name, macro, origin, orient in components:
        size, signal, supply = views[macro]
        for pin, rect in gaps_of(signal, supply):
            gaps.append((f"{name}/{pin}", place(rect, origin, orient, size)))
    for macro, (size, signal, supply) in sorted(views.items()):
        count = len(gaps_of(signal, supply))
        print(f"sram_pin_gaps: {macro}: {count} of {len(signal)} signal pins lie under "
              f"{SPACING_UM * 1000:.0f} nm from the abstract's own supply stripe")

    elsewhere = [marker for marker in markers if not any(touches(marker, gap) for _, gap in gaps)]
    at_gaps = len(markers) - len(elsewhere)
    print(f"sram_pin_gaps: {len(gaps)} such gaps in {len(components)} SRAMs; {len(markers)} {RULE} markers, "
          f"{at_gaps} at those gaps, {len(elsewhere)} elsewhere")
    for marker in elsewhere[:20]:
        print(f"  {RULE} elsewhere: " + " ".join(f"{value:.3f}" for value in marker))
    if elsewhere:
        print("FAIL sram_pin_gaps")
        return 1
    print("PASS sram_pin_gaps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
