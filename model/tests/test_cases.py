# -----------------------------------------------------------------------------
# test_cases.py : committed stimulus against the model
# -----------------------------------------------------------------------------

import os

import numpy as np
import pytest

import make_cases
from icefall import core
from icefall.stimulus import build_stream, line_map, read_adc, read_expected

CASES = sorted(make_cases.CASES)


def case_run(cases_dir, name):
    group_re, group_im, lines = read_adc(os.path.join(cases_dir, f"{name}.adc.hex"))
    expected = read_expected(os.path.join(cases_dir, f"{name}.exp.hex"))
    counts = [len(packet["soft"]) for packet in expected]
    packets = core.run(group_re, group_im, counts,
                       make_cases.packet_configs(make_cases.CASES[name]))
    return name, lines, expected, packets


@pytest.fixture(scope="module", params=CASES)
def case(request, cases_dir):
    return case_run(cases_dir, request.param)


def test_model_reproduces_expected_words(case):
    name, lines, expected, packets = case
    assert len(packets) == len(expected) == len(make_cases.CASES[name]["packets"])
    configs = make_cases.packet_configs(make_cases.CASES[name])
    for record, packet, config in zip(expected, packets, configs):
        assert record["timing"] == config.timing
        assert record["loop"] == make_cases.loop_register(config)
        assert record["offset"] == packet.offset
        assert record["cfo"] == packet.cfo_angle
        assert record["lag"] == packet.peak_lag
        assert record["report"] == packet.report
        assert record["soft"] == packet.soft


def test_no_hard_bit_errors(case):
    _, _, expected, _ = case
    for record in expected:
        soft = np.array(record["soft"])
        bits = np.array(record["bits"])
        assert np.array_equal(soft <= 0, bits == 1)


def test_packet_lines(case):
    name, lines, expected, packets = case
    specs = make_cases.CASES[name]["packets"]
    for record, packet, spec in zip(expected, packets, specs):
        first_group = int(np.searchsorted(lines, record["first_line"]))
        assert lines[first_group] == record["first_line"]
        first_chip = 4 * first_group + spec.phase
        assert packet.boundary - first_chip - 6271 in [delay for delay, _ in spec.taps]
        assert record["last_line"] > record["first_line"]
        assert record["report"] >> 31 == 0


def test_cfo_case_within_one_percent(cases_dir):
    expected = read_expected(os.path.join(cases_dir, "cfo.exp.hex"))
    for record in expected[1:]:
        truth = record["ideal_cfo"]
        assert abs(record["cfo"] - truth) < 0.01 * truth


def test_precursor_offset(cases_dir):
    expected = read_expected(os.path.join(cases_dir, "precursor.exp.hex"))
    assert [record["offset"] for record in expected] == [-11, 5, -4, -7, 10, -11, 13, 15, 25]
    assert [record["timing"] for record in expected] == [8, 1, 2, 4, 6, 8, 11, 13, 16]


def test_timeout_restarts():
    """No case times out as played whole. The cfo splice times out once, 56
    repetitions after the first pass, and packet 0 is then found as without it."""
    for name, case in make_cases.CASES.items():
        stream = build_stream(case["packets"], case["tail"], case["seed"])
        lines = line_map(len(stream.group_re), make_cases.idle_groups(case, stream))
        counts = [placed.spec.symbols for placed in stream.packets]
        configs = make_cases.packet_configs(case)
        plain, timeouts = core.run_with_timeouts(stream.group_re, stream.group_im,
                                                 counts, configs)
        assert timeouts == []
        repetitions = make_cases.STF_SPLICE.get(name, 0)
        if not repetitions:
            continue
        group_re, group_im, played = make_cases.played_stream(stream, lines, repetitions,
                                                              int(lines[-1]))
        packets, timeouts = core.run_with_timeouts(group_re, group_im, counts, configs)
        assert len(timeouts) == 1
        assert timeouts[0].timeout - timeouts[0].first_pass in range(core.TIMEOUT_SUMS,
                                                                     core.TIMEOUT_SUMS + 32)
        assert timeouts[0].timeout < packets[0].boundary // 4
        assert [packet.report for packet in packets] == [packet.report for packet in plain]
        assert [packet.soft for packet in packets] == [packet.soft for packet in plain]


def window_margins(energy, width):
    """Best window sum less the best of a window with another finger, and
    the finger's energy less the next tap's in its window."""
    padded = np.concatenate([energy, np.zeros(width, dtype=np.int64)])
    sums = np.array([padded[start:start + width].sum() for start in range(len(energy))])
    fingers = np.array([start + int(np.argmax(padded[start:start + width]))
                        for start in range(len(energy))])
    start = int(np.argmax(sums))
    finger = fingers[start]
    window_margin = int(sums[start] - sums[fingers != finger].max())
    inside = np.delete(padded[start:start + width], finger - start)
    tap_margin = int(energy[finger] - inside.max()) if width > 1 else window_margin
    return window_margin, tap_margin


def test_precursor_near_ties(cases_dir):
    """Window sums and finger taps tie within 64 of some 400,000 units."""
    case = make_cases.CASES["precursor"]
    _, _, _, packets = case_run(cases_dir, "precursor")
    for packet, config in list(zip(packets, make_cases.packet_configs(case)))[1:]:
        window_margin, tap_margin = window_margins(packet.energy, config.window)
        assert 0 <= window_margin <= 64
        assert 0 <= tap_margin <= 64
        assert packet.energy.max() > 150000


def test_exact_weak_packets(cases_dir):
    """Peak sums of the weak packets stay below 150 units a rail."""
    _, _, _, packets = case_run(cases_dir, "exact")
    specs = make_cases.CASES["exact"]["packets"]
    weak = [packet for packet, spec in zip(packets, specs) if spec.rms <= 12.0]
    assert len(weak) == 6
    for packet in weak:
        assert np.hypot(packet.detection.peak_re, packet.detection.peak_im) < 150


def test_exact_case_clips(cases_dir):
    group_re, group_im, lines = read_adc(os.path.join(cases_dir, "exact.adc.hex"))
    record = read_expected(os.path.join(cases_dir, "exact.exp.hex"))[2]
    first = int(np.searchsorted(lines, record["first_line"]))
    last = int(np.searchsorted(lines, record["last_line"]))
    for rail in (group_re[first:last + 1], group_im[first:last + 1]):
        for lane in range(4):
            assert np.sum(rail[:, lane] == -128) >= 50
            assert np.sum(rail[:, lane] == -96) >= 1
        assert np.mean(np.abs(rail) >= 127) > 0.05


def loud_packet(cases_dir):
    """Raw chips from the loud packet's first symbol on, and its record."""
    group_re, group_im, lines = read_adc(os.path.join(cases_dir, "exact.adc.hex"))
    expected = read_expected(os.path.join(cases_dir, "exact.exp.hex"))
    _, _, _, packets = case_run(cases_dir, "exact")
    record, packet = expected[-1], packets[-1]
    last = int(np.searchsorted(lines, record["last_line"]))
    rails = [rail.reshape(-1)[packet.header:4 * (last + 1)] for rail in (group_re, group_im)]
    return group_re, group_im, expected, rails, packet.header


def test_exact_loud_packet_soft(cases_dir):
    """Many raw -128 and some -96 on every lane and rail of the data, and
    soft values below saturation with SOFT_SHIFT 15."""
    _, _, expected, rails, header = loud_packet(cases_dir)
    assert expected[-1]["loop"] >> 8 == 15
    assert np.max(np.abs(expected[-1]["soft"])) < 127
    for rail in rails:
        lane = (header + np.arange(len(rail))) % 4
        for index in range(4):
            assert np.sum(rail[lane == index] == -128) >= 40
            assert np.sum(rail[lane == index] == -96) >= 1


def clip_variant(clip_96, pass_128):
    """rotate_lanes with raw -96 clipped to -127, or raw -128 left unclipped."""
    rotate_lanes = core.rotate_lanes

    def rotate(group_re, group_im):
        raw_re = np.asarray(group_re, dtype=np.int64)
        raw_im = np.asarray(group_im, dtype=np.int64)
        if clip_96:
            group_re = np.where(raw_re == -96, -127, raw_re)
            group_im = np.where(raw_im == -96, -127, raw_im)
        re, im = rotate_lanes(group_re, group_im)
        if pass_128:
            # Sign of each rotated -128, 0 elsewhere
            mark_re, mark_im = rotate_lanes(-(raw_re == -128).astype(np.int64),
                                                 -(raw_im == -128).astype(np.int64))
            re = np.where(mark_re != 0, 128 * mark_re, re)
            im = np.where(mark_im != 0, 128 * mark_im, im)
        return re, im
    return rotate


@pytest.mark.parametrize("clip_96, pass_128", [(True, True), (True, False), (False, True)])
def test_exact_loud_packet_sees_the_clip(cases_dir, monkeypatch, clip_96, pass_128):
    """Section 3.1 of the specification: a clip of raw -96 instead of -128,
    or a raw -128 left unclipped, changes the loud packet's soft values."""
    group_re, group_im, expected, _, _ = loud_packet(cases_dir)
    counts = [len(record["soft"]) for record in expected]
    configs = make_cases.packet_configs(make_cases.CASES["exact"])
    monkeypatch.setattr(core, "rotate_lanes", clip_variant(clip_96, pass_128))
    packets = core.run(group_re, group_im, counts, configs)
    assert len(packets) == len(expected)
    changed = sum(a != b for a, b in zip(packets[-1].soft, expected[-1]["soft"]))
    assert changed >= 20


# =============================================================================
# Small arithmetic errors
# =============================================================================

def changed_packets(cases_dir, name, monkeypatch, change_front=None, change_sums=None):
    """Packets whose sync report or soft values differ from the committed
    words when the model carries an error; a packet lost or gained counts."""
    group_re, group_im, _ = read_adc(os.path.join(cases_dir, f"{name}.adc.hex"))
    expected = read_expected(os.path.join(cases_dir, f"{name}.exp.hex"))
    counts = [len(record["soft"]) for record in expected]
    front = core.FrontEnd(group_re, group_im)
    if change_front:
        change_front(front)
    if change_sums:
        window_sums = core.window_sums
        monkeypatch.setattr(core, "window_sums",
                            lambda energy, width: change_sums(window_sums(energy, width)))
    packets = core.run(front, None, counts, make_cases.packet_configs(make_cases.CASES[name]))
    changed = {index for index, (record, packet) in enumerate(zip(expected, packets))
               if record["report"] != packet.report or record["soft"] != packet.soft}
    changed.update(range(min(len(packets), len(expected)), max(len(packets), len(expected))))
    return changed


def product_bit_forced(lane):
    """diff_prod with bit 5 of the real sum forced to 1 in one lane."""
    def change(front):
        hold_re = core.sat((front.cb_re + 64) >> 7, 6)
        hold_im = core.sat((front.cb_im + 64) >> 7, 6)
        back_re = np.zeros_like(hold_re)
        back_im = np.zeros_like(hold_im)
        back_re[128:] = hold_re[:-128]
        back_im[128:] = hold_im[:-128]
        total = front.cb_re * back_re + front.cb_im * back_im
        in_lane = np.arange(len(total)) % 4 == lane
        front.p_re = core.sat((np.where(in_lane, total | 32, total) + 4) >> 3, 16)
    return change


@pytest.mark.parametrize("lane, packet", [(0, 9), (1, 13), (2, 11), (3, 8)])
def test_exact_case_sees_product_bit(cases_dir, monkeypatch, lane, packet):
    """Section 3.3 of the specification: bit 5 of the real sum forced to 1 in
    one lane makes half its products 4 too large, which moves the peak sum
    of the weak packet whose peak lag lies in that lane past a multiple of 128."""
    assert packet in changed_packets(cases_dir, "exact", monkeypatch,
                                     change_front=product_bit_forced(lane))


def power_bit_forced(front):
    """power_sum with bit 1 of one lane's squared rail forced to 1: bit 1 of a
    square is always 0, so every group power gains 2."""
    front.group_power = front.group_power + 2


def test_exact_case_sees_power_bit(cases_dir, monkeypatch):
    """Section 3.4 of the specification: with the larger powers packet 4's
    STF opens no AGC window, it passes one repetition earlier, and its two
    near-equal paths swap in the peak search."""
    assert 4 in changed_packets(cases_dir, "exact", monkeypatch,
                                change_front=power_bit_forced)


@pytest.mark.parametrize("bit", [0, 1, 2])
def test_precursor_case_sees_window_sum_bit(cases_dir, monkeypatch, bit):
    """Section 3.9 of the specification: one low bit of every window sum
    flipped moves some finger."""
    assert changed_packets(cases_dir, "precursor", monkeypatch,
                           change_sums=lambda sums: sums ^ (1 << bit))


def test_precursor_case_sees_even_window_sums(cases_dir, monkeypatch):
    """Section 3.9 of the specification: 4 added to the sums of even window
    starts moves some finger."""
    assert changed_packets(cases_dir, "precursor", monkeypatch,
                           change_sums=lambda sums: sums + 4 * (np.arange(len(sums)) % 2 == 0))


def ga_bit_forced(front):
    """chan_est with bit 2 of the Ga real rail forced to 1 in lane 0."""
    in_lane = np.arange(len(front.ca_re)) % 4 == 0
    front.ca_re = np.where(in_lane, front.ca_re | 4, front.ca_re)


def test_precursor_case_sees_ga_bit(cases_dir, monkeypatch):
    """Section 3.8 of the specification: bit 2 of the Ga real rail forced to
    1 on the taps in lane 0 moves some finger."""
    assert changed_packets(cases_dir, "precursor", monkeypatch, change_front=ga_bit_forced)
