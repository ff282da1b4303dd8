#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py : placed database against floorplan and scan targets
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

# =============================================================================
# Targets
# =============================================================================

UTILIZATION       = 0.53
UTILIZATION_SLACK = 0.015
ASPECT_RATIO      = 1.5
ASPECT_SLACK      = 0.02
EDGE_SLACK_UM     = 2.5
SCAN_CHAINS       = 8
CHAIN_SPREAD      = 0.02
SIGNAL_LAYERS     = ("M2", "M7")
POWER_LAYERS      = {"M1", "M2", "M5", "M8", "M9"}
POWER_PIN_LAYER   = "M9"

LANE_ORIENT = ["MY", "R0", "MY", "R0"]
BANK_ORIENT = ["MY", "R0", "MY", "R0"]

PORT_SIDES = [
    (r"^(clk_adc|adc_rst_n|adc_data\[\d+\]|adc_valid)$", "west", None),
    (r"^(pclk|presetn|paddr\[\d+\]|psel|penable|pwrite|pwdata\[\d+\]|prdata\[\d+\]|pready|pslverr)$", "north", "west half"),
    (r"^(sym_clk|sym_data\[\d+\]|sym_valid|sym_ready|sym_end|rpt_data\[\d+\]|rpt_valid)$", "east", None),
    (r"^(scan_clk|scan_en|scan_mode|scan_in\[\d+\]|scan_out\[\d+\])$", "south", "west half"),
]
CORNER_PORTS = ("clk_fast", "rst_n")
CORNER_SHARE = 0.1

# Database dump, read in a fresh OpenROAD session
DUMP_TCL = r"""
set strap_length 3.0
proc microns {value} { return [ord::dbu_to_microns $value] }
proc box {box} { return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] }

proc clock_root {net} {
  set roots {u_clock_ctrl.u_core_or.u_or core u_clock_ctrl.u_fast_scan_mux.u_mux fast u_clock_ctrl.u_slow_scan_mux.u_mux slow}
  set name [$net getName]
  if {[info exists ::known_roots($name)]} { return $::known_roots($name) }
  foreach bterm [$net getBTerms] { return [set ::known_roots($name) [$bterm getName]] }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return unknown }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $roots [$inst getName]]} {
    set root [dict get $roots [$inst getName]]
  } elseif {[string match ICG* $master]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
  } elseif {[regexp {^(BUF|INV|HB)} $master]} {
    set root [clock_root [[$inst findITerm A] getNet]]
  } else {
    set root unknown
  }
  return [set ::known_roots($name) $root]
}

# The next scan stage on a net, through the buffers that repair inserted.
# A scan input can hang deep in a functional net's buffer tree: in r30,
# chain 2's link from u_golay_corr.g_stage[5].valid_q, an enable with a
# wide fanout, reaches the next flop's SI through 8 buffers, one more than
# the first bound of 8 nets let the walk pass. The bound only stops the
# walk; a chain that does not close still fails.
proc next_stage {net out_bterm} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {$bterm eq $out_bterm} { return [list "" 1] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} { return [list $inst 0] }
        if {[regexp {^(BUF|HB)} $master] || [string match scan_out_gate_* [$inst getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return [list "" 0]
}

proc dump {path output} {
  read_db $path
  set block [ord::get_db_block]
  set file [open $output w]
  puts $file "die\t[box [$block getDieArea]]"
  puts $file "core\t[box [$block getCoreArea]]"

  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      puts $file "macro\t[$inst getName]\t[$master getName]\t[$inst getOrient]\t[box [$inst getBBox]]"
    } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
      set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      puts $file "cell\t[box [$inst getBBox]]"
    }
  }
  puts $file "cell_area\t$cells"

  foreach blockage [$block getBlockages] {
    puts $file "blockage\t[$blockage isSoft]\t[box [$blockage getBBox]]"
  }

  set grid_layers {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [$shape getTechLayer]
        puts $file "pin\t[$bterm getName]\t[$bterm getSigType]\t[$layer getName]\t[box $shape]"
        if {[$bterm getSigType] in {POWER GROUND}} continue
        # A signal pin's center across its layer's direction, in database units
        if {[$layer getDirection] eq "VERTICAL"} {
          set across [expr {([$shape xMin] + [$shape xMax]) / 2}]
        } else {
          set across [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
        puts $file "pin_across\t[$bterm getName]\t[$layer getName]\t$across"
        dict set grid_layers [$layer getName] $layer
      }
    }
  }
  # The routing tracks of each layer that holds a signal pin
  dict for {name layer} $grid_layers {
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      puts $file "tracks\t$name\t"
      continue
    }
    if {[$layer getDirection] eq "VERTICAL"} {
      puts $file "tracks\t$name\t[$grid getGridX]"
    } else {
      puts $file "tracks\t$name\t[$grid getGridY]"
    }
  }

  set layers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        set length [expr {max([$sbox getDX], [$sbox getDY])}]
        if {[microns $length] < $::strap_length} continue
        dict set layers [[$sbox getTechLayer] getName] 1
      }
    }
  }
  puts $file "power_layers\t[dict keys $layers]"

  for {set chain 0} {1} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} break
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    set count 0
    set closed 0
    while {$net ne "NULL" && $count < 100000} {
      lassign [next_stage $net $out_bterm] next closed
      if {$next eq ""} break
      if {[string match DLL* [[$next getMaster] getName]]} {
        puts $file "member\t$chain\t[$next getName]\tlatch\t[clock_root [[$next findITerm CLK] getNet]]"
        set net [[$next findITerm Q] getNet]
      } else {
        puts $file "member\t$chain\t[$next getName]\tflop\t[clock_root [[$next findITerm CLK] getNet]]"
        set net [[$next findITerm QN] getNet]
      }
      incr count
    }
    puts $file "chain\t$chain\t$closed"
  }
  close $file
}
"""


def read_database(path, workdir):
    script = os.path.join(workdir, "dump.tcl")
    output = os.path.join(workdir, os.path.basename(path) + ".txt")
    with open(script, "w") as file:
        file.write(DUMP_TCL)
        file.write(f"dump {{{path}}} {{{output}}}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    data = {"macros": [], "cells": [], "blockages": [], "pins": [], "chains": []}
    members = {}
    with open(output) as file:
        for line in file:
            kind, *fields = line.rstrip("\n").split("\t")
            if kind in ("die", "core"):
                data[kind] = fields[0].split()
            elif kind == "cell_area":
                data[kind] = fields[0]
            elif kind == "macro":
                data["macros"].append([fields[0], fields[1], fields[2], fields[3].split()])
            elif kind == "cell":
                data["cells"].append(fields[0].split())
            elif kind == "blockage":
                data["blockages"].append([fields[0], fields[1].split()])
            elif kind == "pin":
                data["pins"].append([fields[0], fields[1], fields[2], fields[3].split()])
            elif kind == "pin_across":
                data.setdefault("pin_across", []).append([fields[0], fields[1], int(fields[2])])
            elif kind == "tracks":
                data.setdefault("tracks", {})[fields[0]] = {int(value) for value in fields[1].split()}
            elif kind == "power_layers":
                data[kind] = fields[0].split()
            elif kind == "member":
                members.setdefault(int(fields[0]), []).append(fields[1:])
            elif kind == "chain":
                data["chains"].append([members.get(int(fields[0]), []), fields[1]])
    return data


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^\s*set\s+(\w+(?:\(\w+\))?)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def numbers(box):
    return [float(value) for value in box]


# =============================================================================
# Checks
# =============================================================================

class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def check_settings(check, settings):
    check.expect(abs(float(settings.get("utilization", 0)) - UTILIZATION) < 1e-6,
                 f"utilization setting {settings.get('utilization')} is not {UTILIZATION}")
    check.expect(abs(float(settings.get("aspect_ratio", 0)) - ASPECT_RATIO) < 1e-6,
                 f"aspect ratio setting {settings.get('aspect_ratio')} is not {ASPECT_RATIO}")
    check.expect((settings.get("min_routing_layer"), settings.get("max_routing_layer")) == SIGNAL_LAYERS,
                 f"signal layers {settings.get('min_routing_layer')} to {settings.get('max_routing_layer')} are not M2 to M7")
    check.expect(set(settings.get("power_layers", "").split()) == POWER_LAYERS,
                 f"power layers {settings.get('power_layers')} are not M1, M2, M5, M8 and M9")
    check.expect(int(settings.get("scan_chains", 0)) == SCAN_CHAINS,
                 f"scan chain setting {settings.get('scan_chains')} is not {SCAN_CHAINS}")
    check.expect(settings.get("facing_orient") == "MY" and settings.get("plain_orient") == "R0",
                 f"macro orientations {settings.get('facing_orient')} and {settings.get('plain_orient')} are not MY and R0")
    for name in ("macro_row_halo", "macro_pin_halo", "macro_side_halo"):
        check.expect(float(settings.get(name, 0)) > 0, f"{name} is not set")


def utilization_of(database):
    """Cells (taps and fillers aside) and macros over the core area."""
    core = numbers(database["core"])
    macro_area = sum((numbers(m[3])[2] - numbers(m[3])[0]) * (numbers(m[3])[3] - numbers(m[3])[1])
                     for m in database["macros"])
    return (float(database["cell_area"]) + macro_area) / ((core[2] - core[0]) * (core[3] - core[1]))


def check_outline(check, floorplan):
    core = numbers(floorplan["core"])
    width, height = core[2] - core[0], core[3] - core[1]
    macro_area = sum((numbers(m[3])[2] - numbers(m[3])[0]) * (numbers(m[3])[3] - numbers(m[3])[1])
                     for m in floorplan["macros"])
    utilization = (float(floorplan["cell_area"]) + macro_area) / (width * height)
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_SLACK,
                 f"floorplan utilization {utilization:.3f} is not near {UTILIZATION}")
    check.expect(abs(width / height - ASPECT_RATIO) <= ASPECT_SLACK,
                 f"core {width:.2f} x {height:.2f} um is not 3:2")
    return utilization


def check_macros(check, placed, settings, legalized=True):
    core = numbers(placed["core"])
    macros = sorted(placed["macros"], key=lambda macro: macro[0])
    rings = [m for m in macros if m[1] == "fakeram7_256x32"]
    sums = [m for m in macros if m[1] == "fakeram_32x46"]
    banks = [m for m in macros if m[1] == "fakeram_256x64"]
    check.expect(len(rings) == 4 and len(sums) == 4 and len(banks) == 4,
                 f"macro counts {len(rings)}, {len(sums)}, {len(banks)} are not four of each")

    for lane, (ring, total) in enumerate(zip(rings, sums)):
        ring_box, sum_box = numbers(ring[3]), numbers(total[3])
        check.expect(core[3] - ring_box[3] <= EDGE_SLACK_UM, f"ring macro {ring[0]} is not against the north edge")
        check.expect(sum_box[3] <= ring_box[1] and ring_box[1] - sum_box[3] <= 2 * EDGE_SLACK_UM,
                     f"sum macro {total[0]} is not below its ring")
        check.expect(ring[2] == LANE_ORIENT[lane] and total[2] == LANE_ORIENT[lane],
                     f"lane {lane} macros are {ring[2]} and {total[2]}, not {LANE_ORIENT[lane]}")
    for first in (0, 2):
        if len(rings) == 4:
            check.expect(numbers(rings[first][3])[2] < numbers(rings[first + 1][3])[0],
                         f"lanes {first} and {first + 1} do not face across a channel")

    for index, bank in enumerate(banks):
        box = numbers(bank[3])
        check.expect(box[1] - core[1] <= EDGE_SLACK_UM, f"history macro {bank[0]} is not on the south edge")
        check.expect(bank[2] == BANK_ORIENT[index], f"history macro {bank[0]} is {bank[2]}, not {BANK_ORIENT[index]}")

    # Keep-outs: a soft blockage over each halo, and no cell inside the row halo
    halo = float(settings.get("macro_row_halo", 0))
    soft = [numbers(b[1]) for b in placed["blockages"] if b[0] == "1"]
    for macro in macros:
        box = numbers(macro[3])
        covered = any(b[0] < box[0] and b[1] <= box[1] and b[2] > box[2] and b[3] >= box[3] for b in soft)
        check.expect(covered, f"macro {macro[0]} has no halo blockage")
        if not legalized:
            continue
        keep_out = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        inside = [c for c in placed["cells"] if numbers(c)[0] < keep_out[2] and numbers(c)[2] > keep_out[0]
                  and numbers(c)[1] < keep_out[3] and numbers(c)[3] > keep_out[1]]
        check.expect(not inside, f"{len(inside)} cells lie inside the keep-out of {macro[0]}")


def side_of(box, die):
    x0, y0, x1, y1 = box
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get)


def check_pins(check, placed):
    die = numbers(placed["die"])
    width, height = die[2] - die[0], die[3] - die[1]
    for name, kind, layer, box in placed["pins"]:
        if kind in ("POWER", "GROUND"):
            check.expect(layer == POWER_PIN_LAYER, f"supply pin {name} is on {layer}, not {POWER_PIN_LAYER}")
            continue
        box = numbers(box)
        side = side_of(box, die)
        level = int(layer[1:])
        check.expect(die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3],
                     f"pin {name} reaches outside the die")
        check.expect(int(SIGNAL_LAYERS[0][1:]) <= level <= int(SIGNAL_LAYERS[1][1:]),
                     f"pin {name} is on {layer}, outside M2 to M7")
        if name in CORNER_PORTS:
            near = box[0] - die[0] <= CORNER_SHARE * width and box[1] - die[1] <= CORNER_SHARE * height
            check.expect(near, f"pin {name} is not at the southwest corner")
            continue
        for pattern, expected, part in PORT_SIDES:
            if re.match(pattern, name):
                check.expect(side == expected, f"pin {name} is on the {side} edge, not the {expected}")
                if part == "west half":
                    check.expect(box[0] - die[0] <= width / 2, f"pin {name} is not in the west half of its edge")
                break
        else:
            check.failures.append(f"pin {name} belongs to no interface")


def check_pin_tracks(check, placed, moved_pins):
    """Each signal pin's center lies on a routing track of its layer"""
    if not placed.get("pin_across"):
        check.failures.append("the database dump lists no signal pin against its tracks")
        return
    unknown = set(moved_pins) - {name for name, layer, across in placed["pin_across"]}
    if unknown:
        check.failures.append(f"pins to move are not in the database: {' '.join(sorted(unknown))}")
    for name, layer, across in placed["pin_across"]:
        across += moved_pins.get(name, 0)
        tracks = placed.get("tracks", {}).get(layer)
        if not tracks:
            check.failures.append(f"layer {layer} of pin {name} has no routing tracks")
            continue
        if across not in tracks:
            nearest = min(tracks, key=lambda track: abs(track - across))
            check.failures.append(f"pin {name} on {layer} lies {abs(across - nearest)} database units off its nearest track")
        else:
            check.passes += 1


def check_power(check, placed):
    extra = set(placed["power_layers"]) - POWER_LAYERS
    check.expect(not extra, f"supply wires on {sorted(extra)}, beyond M1, M2, M5, M8 and M9")
    check.expect({"M8", "M9"} <= set(placed["power_layers"]), "the M8 and M9 mesh is missing")


def check_chains(check, placed, report):
    chains = placed["chains"]
    check.expect(len(chains) == SCAN_CHAINS, f"{len(chains)} scan chains, not {SCAN_CHAINS}")
    lengths = []
    for index, (members, closed) in enumerate(chains):
        flops = [m for m in members if m[1] == "flop"]
        lengths.append(len(flops))
        check.expect(closed == "1", f"chain {index} does not reach scan_out[{index}]")
        check.expect(bool(flops), f"chain {index} is empty")
        previous = None
        for member in members:
            name, kind, domain = member
            if kind == "latch":
                check.expect(previous is not None and previous[2] == domain,
                             f"lockup {name} in chain {index} is not clocked by the launching domain")
            elif previous is not None and previous[1] == "flop" and previous[2] != domain:
                check.failures.append(f"chain {index} changes from {previous[2]} to {domain} at {name} without a lockup latch")
            previous = member
        if flops:
            check.expect(not flops[-1][0].endswith(".meta"),
                         f"chain {index} ends on synchronizer first stage {flops[-1][0]}")
    if lengths and max(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check.expect(spread <= CHAIN_SPREAD, f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")
    if report:
        recorded = [chain["flops"] for chain in report["chains"]]
        check.expect(recorded == lengths, f"recorded chain lengths {recorded} differ from the database {lengths}")
        check.expect(all(chain["inversions"] == chain["flops"] for chain in report["chains"]),
                     "the chain record does not give each chain's inversions")
    return lengths


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--floorplan-odb", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--unlegalized", action="store_true",
                        help="the database holds global placement only: cells in the macros' row halo are not judged")
    parser.add_argument("--move-pin", action="append", default=[], metavar="NAME:DBU",
                        help="bad input: the read copy of pin NAME moves DBU database units across its tracks")
    arguments = parser.parse_args()
    moved_pins = {}
    for item in arguments.move_pin:
        name, _, offset = item.rpartition(":")
        moved_pins[name] = int(offset)

    settings = read_settings(arguments.settings)
    report = None
    if arguments.chains and os.path.exists(arguments.chains):
        with open(arguments.chains) as file:
            report = json.load(file)

    with tempfile.TemporaryDirectory() as workdir:
        floorplan = read_database(arguments.floorplan_odb, workdir)
        placed = read_database(arguments.odb, workdir)

    check = Checker()
    check_settings(check, settings)
    utilization = check_outline(check, floorplan)
    check_macros(check, placed, settings, legalized=not arguments.unlegalized)
    check_pins(check, placed)
    check_pin_tracks(check, placed, moved_pins)
    check_power(check, placed)
    lengths = check_chains(check, placed, report)

    print(f"utilization at floorplan {utilization:.3f}, of {arguments.odb} {utilization_of(placed):.3f}, "
          f"chains {lengths}")
    for failure in check.failures:
        print(f"FAIL {failure}")
    if check.failures:
        print(f"FLOORPLAN CHECK FAIL: {len(check.failures)} of {len(check.failures) + check.passes}")
        return 1
    if arguments.unlegalized:
        print("NOTE cells inside the macros' row halo not judged: the database is not legalized")
    print(f"FLOORPLAN CHECK PASS: {check.passes} checks"
          + (" (row-halo keep-outs not judged)" if arguments.unlegalized else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
