# -----------------------------------------------------------------------------
# make_cases.py : stimulus and expected results for tests/cases
# -----------------------------------------------------------------------------

import argparse
import dataclasses
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from icefall import core
from icefall.stimulus import PacketSpec, build_stream, line_map, write_adc, write_expected

# =============================================================================
# Registers of every case
# =============================================================================

# The precursor channel puts less than half the power on its strongest path,
# which brings the metric to about 0.05, so every case runs with THRESH at
# its reset value of 1/32. No noise stretch comes within a factor of ten of
# it. A case may override registers with its own "registers" entry.
CONFIG = core.Config(thresh=0x0008, agc=0x040, timing=8,
                     loop_shift=6, soft_shift=13, chest_taps=48)


def case_config(case):
    return dataclasses.replace(CONFIG, **case.get("registers", {}))


# Registers that a case may give for each packet
PACKET_REGISTERS = ("timing", "soft_shift")


def packet_configs(case):
    """Registers by packet; "timing" and "soft_shift" entries give TIMING and
    SOFT_SHIFT for each packet."""
    config = case_config(case)
    count = len(case["packets"])
    values = {name: case.get(name, (getattr(config, name),) * count)
              for name in PACKET_REGISTERS}
    return [dataclasses.replace(config, **{name: values[name][index]
                                           for name in PACKET_REGISTERS})
            for index in range(count)]


def loop_register(config):
    return ((config.soft_shift & 0xF) << 8) | (config.loop_shift & 0xF)


def register_line(config):
    return (f"registers THRESH 0x{config.thresh:04X}, AGC 0x{config.agc:03X}, "
            f"TIMING {config.timing}, LOOP 0x{loop_register(config):04X}, "
            f"SYMLIMIT 0, CHEST_TAPS {config.chest_taps}")


# =============================================================================
# Cases
# =============================================================================

CASES = {
    "workload": dict(
        seed=11,
        tail=1500,
        idle=((700, 2), ("stf", 1, 1), ("data", 3, 3), ("cef", 1, 4)),
        packets=(
            PacketSpec(gap=1200, cfo_hz=0.0, phase=0, taps=((0, 1.0),)),
            PacketSpec(gap=1000, cfo_hz=0.9e6, phase=1,
                       taps=((0, 1.0), (2, 0.35j))),
            PacketSpec(gap=1500, cfo_hz=-1.72e6, phase=2, burst=(600, 48),
                       taps=((0, 0.4), (3, 1.0), (7, -0.3j))),
            PacketSpec(gap=1100, cfo_hz=2.42e6, phase=3,
                       taps=((0, 1.0), (5, 0.5 + 0.2j), (13, 0.25))),
            PacketSpec(gap=1300, cfo_hz=-2.42e6, phase=1, snr_db=12.0,
                       taps=((1, 0.3j), (4, 1.0), (15, -0.35))),
            PacketSpec(gap=1000, cfo_hz=-0.5e6, phase=2, snr_db=20.0,
                       taps=((0, 0.8), (1, 0.6j))),
        )),
    "cfo": dict(
        seed=23,
        tail=1200,
        idle=(),
        packets=tuple(
            PacketSpec(gap=1200, cfo_hz=cfo, phase=index,
                       taps=((0, 1.0), (3, 0.4 - 0.2j), (9, 0.25j)))
            for index, cfo in enumerate((0.0, 1.72e6, 2.42e6)))),
    # Packet 2 clips: its raw chips reach -128 and about 9% of them +-127.
    # Its products saturate, which holds its metric near 1/32.
    # Packet 4 has two paths of nearly equal gain, and the block where its STF
    # starts exceeds the AGC rise level by only 8 (specification section
    # 3.4). With 2 more in every group power the level rises by 192 more than
    # the block, so no AGC window opens, the first pass comes one repetition
    # earlier and the paths swap in the peak search. Its SNR and second gain
    # came from a search.
    # Packets 8 to 13 are weak (rms 8 to 11 a chip), so that one unit of the
    # peak sum turns the coarse angle by about a hundredth of a radian. The
    # amplitudes of packets 8, 11 and 13 came from a search, so that the real
    # part of the peak sum lies 3 to 27 units below a multiple of 128. Products
    # 4 too large in the peak lane (3, 2 and 1) add 12 to 28 units and change
    # the angle. Packet 9 does so for lane 0 as drawn.
    # Packet 14 clips too, with SOFT_SHIFT 15 so that its soft values stay
    # below saturation and follow the clip of each chip (specification
    # section 3.1). Its paths are all an even number of chips apart, where
    # Ga32 has no sidelobe, so they add to the raw chips but not to the
    # despread finger. THRESH at 1/64 misses it, so the case runs with
    # THRESH at 1/128.
    "exact": dict(
        seed=67,
        tail=1200,
        idle=(),
        registers=dict(thresh=0x0002),
        soft_shift=(13,) * 14 + (15,),
        packets=(
            PacketSpec(gap=1000, cfo_hz=1.3e6, phase=0, snr_db=20.0,
                       taps=((0, 1.0), (2, 0.4j), (7, -0.25))),
            PacketSpec(gap=900, cfo_hz=-2.1e6, phase=1, snr_db=15.0,
                       taps=((0, 0.5), (3, 1.0), (6, 0.3j))),
            PacketSpec(gap=900, cfo_hz=1.72e6, phase=2, snr_db=18.0, rms=105.0,
                       taps=((0, 1.0), (1, 0.35j), (4, 0.25))),
            PacketSpec(gap=900, cfo_hz=-0.4e6, phase=3, snr_db=18.0,
                       taps=((0, 1.0), (4, -0.5j), (11, 0.3))),
            PacketSpec(gap=900, cfo_hz=2.3e6, phase=1, snr_db=15.22,
                       taps=((2, 1.0), (5, 0.962), (9, 0.3j))),
            PacketSpec(gap=900, cfo_hz=-1.5e6, phase=0, snr_db=16.0,
                       taps=((0, 0.6), (1, 0.6j), (8, 1.0))),
            PacketSpec(gap=900, cfo_hz=-2.4e6, phase=3, snr_db=24.0,
                       taps=((0, 1.0), (3, -0.4 + 0.2j), (12, 0.3j))),
            PacketSpec(gap=900, cfo_hz=0.9e6, phase=2, snr_db=19.0,
                       taps=((1, 0.7j), (3, 1.0), (10, -0.35))),
            PacketSpec(gap=900, cfo_hz=-1.9e6, phase=0, snr_db=18.0, rms=8.3,
                       taps=((0, 1.0), (3, 0.3j))),
            PacketSpec(gap=900, cfo_hz=1.78e6, phase=1, snr_db=16.0, rms=9.5,
                       taps=((0, 1.0), (2, -0.35))),
            PacketSpec(gap=900, cfo_hz=2.2e6, phase=2, snr_db=20.0, rms=11.0,
                       taps=((1, 0.4j), (2, 1.0))),
            PacketSpec(gap=900, cfo_hz=-0.8e6, phase=3, snr_db=17.0, rms=11.0,
                       taps=((0, 1.0), (5, 0.3))),
            PacketSpec(gap=900, cfo_hz=1.5e6, phase=1, snr_db=19.0, rms=10.0,
                       taps=((0, 1.0),)),
            PacketSpec(gap=900, cfo_hz=-2.3e6, phase=2, snr_db=15.0, rms=9.3,
                       taps=((0, 1.0), (1, 0.3 + 0.2j))),
            PacketSpec(gap=900, cfo_hz=0.4e6, phase=1, snr_db=16.0, rms=115.0, symbols=200,
                       taps=((0, 1.0), (2, 0.8j), (4, -0.75), (6, 0.7j), (8, 0.65),
                             (10, -0.6j))),
        )),
    "back_to_back": dict(
        seed=37,
        tail=6000,
        idle=(),
        packets=(
            PacketSpec(gap=1000, cfo_hz=1.2e6, phase=0, taps=((0, 1.0), (4, 0.3j))),
            PacketSpec(gap=1000, cfo_hz=-0.8e6, phase=3, taps=((0, 1.0),)),
            PacketSpec(gap=1000, cfo_hz=2.0e6, phase=2, taps=((2, 1.0), (6, -0.4))),
        )),
    "single": dict(
        seed=41,
        tail=2000,
        idle=(),
        packets=(
            PacketSpec(gap=1200, cfo_hz=1.0e6, phase=1, symbols=200,
                       taps=((0, 1.0), (6, 0.3j))),
        )),
    # After the first packet, each channel has one strong path and a pair of
    # paths whose window sum nearly ties with it, under a window (TIMING, by
    # packet) that cannot hold both. The pair wins by a few units of energy,
    # and its two taps nearly tie too. The gains came from a search over
    # gains and phases with this seed, so that a small error in one tap or
    # one window sum moves the finger.
    "precursor": dict(
        seed=53,
        tail=1200,
        idle=(),
        timing=(8, 1, 2, 4, 6, 8, 11, 13, 16),
        packets=(
            PacketSpec(gap=1200, cfo_hz=0.3e6, phase=0,
                       taps=((0, 0.5), (1, 0.45j), (2, -0.45), (3, 0.45), (11, 0.85))),
            PacketSpec(gap=900, cfo_hz=-1.10e6, phase=1, snr_db=17.0,
                       taps=((0, complex(-0.6643456, 0.7474256)),
                             (5, complex(0.0000000, 0.9979430)))),
            PacketSpec(gap=900, cfo_hz=1.90e6, phase=2, snr_db=16.0,
                       taps=((0, complex(0.4306702, -0.5742269)),
                             (1, complex(0.0451234, -0.6921051)),
                             (4, complex(0.9979313, -0.0642890)))),
            PacketSpec(gap=900, cfo_hz=-2.20e6, phase=3, snr_db=18.0,
                       taps=((0, complex(0.4075388, -0.5433850)),
                             (2, complex(0.0696748, -0.6937648)),
                             (7, complex(0.9997703, 0.0214306)))),
            PacketSpec(gap=900, cfo_hz=0.70e6, phase=0, snr_db=15.0,
                       taps=((0, complex(0.9101725, 0.4142294)),
                             (8, complex(0.4278777, -0.5705035)),
                             (10, complex(-0.6921936, 0.1036517)))),
            PacketSpec(gap=900, cfo_hz=-0.60e6, phase=1, snr_db=19.0,
                       taps=((0, complex(0.4285118, -0.5713490)),
                             (3, complex(-0.1493177, -0.6963217)),
                             (11, complex(0.9168102, -0.3993233)))),
            PacketSpec(gap=900, cfo_hz=2.35e6, phase=2, snr_db=17.0,
                       taps=((0, complex(0.9995032, 0.0315160)),
                             (13, complex(0.4367647, -0.5823529)),
                             (16, complex(-0.1694025, -0.6911958)))),
            PacketSpec(gap=900, cfo_hz=-1.60e6, phase=3, snr_db=16.0,
                       taps=((0, complex(0.9954573, -0.0952087)),
                             (15, complex(0.4165868, -0.5554491)),
                             (20, complex(-0.0353921, -0.7055834)))),
            PacketSpec(gap=900, cfo_hz=1.20e6, phase=1, snr_db=20.0,
                       taps=((0, complex(0.9998468, -0.0175051)),
                             (18, complex(0.4274895, -0.5699861)),
                             (25, complex(-0.0356085, -0.7049919)))),
        )),
}


# =============================================================================
# Timeout restarts
# =============================================================================

# STF repetitions of packet 0 that a run splices ahead of it, so that the flip
# search runs past its 56 repetitions and restarts before the packet is found
STF_SPLICE = {"cfo": 44}


# =============================================================================
# Generation
# =============================================================================

# The bench's limit on the coarse offset, 1% of a turn
CFO_TOLERANCE = 655

FIELD_CHIP = {"stf": 100, "cef": 6400 + 200, "data": 6400 + 1152 + 300}


def idle_groups(case, stream):
    """Idle lines as (group, count); (field, count, packet) places them in a packet."""
    idle = []
    for entry in case["idle"]:
        if isinstance(entry[0], str):
            field_name, count, packet = entry
            chip = stream.packets[packet].first_chip + FIELD_CHIP[field_name]
            idle.append((chip // 4, count))
        else:
            idle.append(entry)
    return idle


def expected_records(stream, packets, lines, configs):
    records = []
    for placed, packet, config in zip(stream.packets, packets, configs):
        header = [
            lines[placed.first_group],
            lines[placed.last_group],
            (loop_register(config) << 16) | ((config.timing & 0x1F) << 8)
            | (packet.offset & 0xFF),
            packet.cfo_angle,
            placed.ideal_cfo,
            packet.peak_lag,
            packet.report,
            len(packet.soft),
        ]
        symbols = list(zip((int(bit) for bit in placed.bits), packet.soft))
        records.append({"header": header, "symbols": symbols})
    return records


def check(name, stream, packets):
    if len(packets) != len(stream.packets):
        raise SystemExit(f"{name}: {len(packets)} packets found, "
                         f"{len(stream.packets)} sent")
    for index, (placed, packet) in enumerate(zip(stream.packets, packets)):
        path = packet.boundary - placed.first_chip - 6271
        delays = [delay for delay, _ in placed.spec.taps]
        soft = np.array(packet.soft)
        errors = int(np.sum((soft <= 0) != (placed.bits == 1)))
        cfo_error = abs(core.wrap(packet.cfo_angle - placed.ideal_cfo, 16))
        if (path not in delays or errors or len(soft) != placed.spec.symbols
                or cfo_error >= CFO_TOLERANCE):
            raise SystemExit(f"{name} packet {index}: path {path}, "
                             f"{errors} bit errors, {len(soft)} symbols, "
                             f"cfo {cfo_error} from the ideal")


def describe(name, stream, packets, lines, configs):
    rows = []
    for index, (placed, packet, config) in enumerate(zip(stream.packets, packets, configs)):
        soft = np.abs(np.array(packet.soft))
        rows.append(
            f"{name:13s} {index:2d}  line {lines[placed.first_group]:6d}"
            f"  window {config.window:2d}"
            f"  cfo {placed.spec.cfo_hz / 1e6:+5.2f} MHz"
            f"  angle {packet.cfo_angle:5d} ideal {placed.ideal_cfo:5d}"
            f"  offset {core.wrap(packet.offset, 8):+3d}"
            f"  lag {packet.peak_lag:3d}  report {packet.report:08x}"
            f"  |soft| min {soft.min():3d}")
    return rows


def played_stream(stream, lines, repetitions, last_line):
    """Groups in the order a run plays them: lines 0 to the splice's end, then
    from packet 0's first line to last_line, with the played line of each."""
    first_line = int(lines[stream.packets[0].first_group])
    splice_end = first_line + 32 * repetitions
    head = np.flatnonzero(lines < splice_end)
    tail = np.flatnonzero((lines >= first_line) & (lines <= last_line))
    groups = np.concatenate([head, tail])
    played = np.concatenate([lines[head], lines[tail] - first_line + splice_end])
    return stream.group_re[groups], stream.group_im[groups], played


def write_falsedet(path, name, stream, lines, counts, configs):
    """Timeout restarts that FALSEDET counts, for the case as the runs play it."""
    repetitions = STF_SPLICE.get(name, 0)
    end = int(lines[-1])
    packet_end = int(lines[stream.packets[0].last_group])
    plays = {}
    for key, last_line in (("whole", end), ("packet", packet_end)):
        group_re, group_im, played = played_stream(stream, lines, repetitions, last_line)
        _, timeouts = core.run_with_timeouts(group_re, group_im, counts, configs)
        plays[key] = [(int(played[detection.timeout]), detection.first_pass)
                      for detection in timeouts]
    _, plain = core.run_with_timeouts(stream.group_re, stream.group_im, counts, configs)
    first_restart = plays["whole"][0][0] if plays["whole"] else 0

    comments = [f"case {name}, timeout restarts counted by FALSEDET",
                f"played whole: {len(plain)} restart(s)"]
    if repetitions:
        comments.append(f"{repetitions} STF repetitions of packet 0 spliced ahead of it: "
                        f"{len(plays['whole'])} restart(s)")
    for line, first_pass in plays["whole"]:
        comments.append(f"restart at played line {line}, first pass at played group {first_pass}")
    comments += ["word 0: restarts, played whole",
                 "word 1: STF repetitions spliced ahead of packet 0",
                 "word 2: restarts with the splice, to packet 0's last line",
                 "word 3: restarts with the splice, to the end",
                 "word 4: played line of the first restart with the splice (0: none)"]
    words = [len(plain), repetitions, len(plays["packet"]), len(plays["whole"]), first_restart]
    with open(path, "w") as handle:
        handle.write("// generated by model/make_cases.py\n")
        for comment in comments:
            handle.write(f"// {comment}\n")
        for word in words:
            handle.write(f"{word:08x}\n")


def generate(name, case, directory, revision=1):
    stream = build_stream(case["packets"], case["tail"], case["seed"])
    idle = idle_groups(case, stream)
    lines = line_map(len(stream.group_re), idle)
    counts = [placed.spec.symbols for placed in stream.packets]
    configs = packet_configs(case)
    packets = core.run(stream.group_re, stream.group_im, counts, configs)
    check(name, stream, packets)

    comments = [f"case {name}, {len(stream.packets)} packets, "
                f"{len(stream.group_re)} valid groups", register_line(configs[0])]
    for group, count in idle:
        comments.append(f"{count} idle line(s) before valid group {group}, "
                        f"at line {lines[group] - count}")
    write_adc(os.path.join(directory, f"{name}.adc.hex"), stream, idle, comments)
    write_expected(os.path.join(directory, f"{name}.exp.hex"),
                   expected_records(stream, packets, lines, configs), comments)
    if revision >= 2:
        write_falsedet(os.path.join(directory, f"{name}.falsedet.hex"), name, stream, lines,
                       counts, configs)
    return describe(name, stream, packets, lines, configs)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Write the stimulus and expected results.")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--revision", type=int, default=1,
                        help="block revision; 2 adds the FALSEDET counts (NAME.falsedet.hex)")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.cases:
        for row in generate(name, CASES[name], arguments.out, arguments.revision):
            print(row)


if __name__ == "__main__":
    main()
