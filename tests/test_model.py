#!/usr/bin/env python3
# ===========================================================================
# test_model.py : hand-computed checks of the reference model
# ===========================================================================

import functools
import inspect
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import bme_model as bme  # noqa: E402


# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

def configured_model(comb, group, entries=None, panels=bme.PANELS):
    model = bme.BmeModel(panels)
    model.configure(comb, group)
    for index, value in (entries or {}).items():
        model.write_sequence_entry(index, value)
    model.write_register(bme.ADDR_CTRL, 1)
    return model


def constant_burst(descriptor, word, panels=bme.PANELS):
    length = descriptor.burst_length
    return descriptor, [([word] * 2 * panels, k == length - 1) for k in range(length)]


def ts38211_gold(c_init, count, offset=0):
    # Sequences written out as in 3GPP TS 38.211, section 5.2.1
    nc = 1600
    total = nc + offset + count
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(total - 31):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + nc] + x2[n + nc]) % 2 for n in range(offset, offset + count)], x1, x2


# ---------------------------------------------------------------------------
# Directed ZP sweep
# ---------------------------------------------------------------------------

def test_zp_directed(panels):
    lane = bme.energy(1000, 1000)
    assert lane == 2_000_000
    assert bme.interference_increment([lane, lane]) == 976

    model = configured_model(bme.CombConfig(nzp_mask=0x000, zp_mask=0xFFF),
                             bme.GroupConfig(group_size=2, subband_width=4095), panels=panels)
    descriptor = bme.Descriptor(seq_index=0, beam=5, length=3168, first=True, last=True)
    window = model.run_sweep([constant_burst(descriptor, 0x03E803E8, panels)])

    assert len(window) == 16 * panels
    assert 3168 * 976 == 3_091_968
    for panel in range(panels):
        words = window[16 * panel:16 * panel + 16]
        assert words[:4] == [0x80000005, 0, 0, 3_091_968], words
        assert words[4:] == [0] * 12, words
    assert model.result_sweep == 1
    assert model.status == bme.DONE


# ---------------------------------------------------------------------------
# Rounding and saturation of group sums
# ---------------------------------------------------------------------------

def test_rounding_half_up():
    assert bme.reduce_group_sum(7) == 0
    assert bme.reduce_group_sum(8) == 1
    assert bme.reduce_group_sum(-8) == 0
    assert bme.reduce_group_sum(-9) == -1
    assert bme.reduce_group_sum(24) == 2
    assert bme.reduce_group_sum(-24) == -1


def test_saturation_18_bits():
    assert bme.reduce_group_sum(131_071 * 16 + 7) == 131_071
    assert bme.reduce_group_sum(131_071 * 16 + 8) == 131_071
    assert bme.reduce_group_sum(48 * 65_536) == 131_071
    assert bme.reduce_group_sum(-131_072 * 16 - 8) == -131_072
    assert bme.reduce_group_sum(-131_072 * 16 - 9) == -131_072
    assert bme.reduce_group_sum(-48 * 65_536) == -131_072
    assert bme.round_group_sum(48 * 65_536) == 196_608


# ---------------------------------------------------------------------------
# Gold sequence and descrambling
# ---------------------------------------------------------------------------

def test_gold_sequence():
    cases = [(0, 0), (1, 0), (0x7FFFFFFF, 0), (0x12345678 & 0x7FFFFFFF, 0),
             (1_001_473, 0), (1_001_473, 1), (1_001_473, 37), (0x5A5A5A5, 2_000)]
    for c_init, offset in cases:
        expected, x1, x2 = ts38211_gold(c_init, 64, offset)

        state = bme.gold_state(c_init, offset)
        start = 1600 + offset
        for i in range(31):
            assert (state >> i) & 1 == x1[start + i], (c_init, offset, "x1", i)
            assert (state >> (32 + i)) & 1 == x2[start + i], (c_init, offset, "x2", i)
        assert (state >> 31) & 1 == 0 and (state >> 63) & 1 == 0

        generator = bme.GoldGenerator(state)
        produced = [generator.next_bit() for _ in range(64)]
        assert produced == expected, (c_init, offset)


def test_descrambling():
    assert bme.descramble(1000, 0, 1, 1) == (1000, -1000)
    assert bme.descramble(3, 5, -1, 1) == (2, -8)
    assert bme.descramble(3, 5, 1, -1) == (-2, 8)
    assert bme.descramble(-32768, -32768, -1, -1) == (65536, 0)
    assert bme.descramble(32767, -32768, 1, -1) == (65535, -1)


# ---------------------------------------------------------------------------
# Ranking
# ---------------------------------------------------------------------------

def test_ranking_ties():
    sums = {beam: (0, 0) for beam in range(bme.BEAMS)}
    sums.update({2: (500, 1), 6: (500, 2), 9: (500, 3), 11: (900, 4), 14: (0, 5)})
    slots = bme.rank_beams(sums, visited={2, 6, 9, 11, 14})
    assert [slot.beam for slot in slots] == [11, 2, 6, 9]
    assert [slot.interference for slot in slots] == [4, 1, 2, 3]

    slots = bme.rank_beams(sums, visited={14, 3})
    assert slots[0] == bme.Slot(True, 3, 0, 0)
    assert slots[1] == bme.Slot(True, 14, 0, 5)
    assert slots[2:] == [bme.Slot(), bme.Slot()]

    slots = bme.rank_beams(sums, visited={9, 11})
    assert [slot.valid for slot in slots] == [True, True, False, False]
    assert [slot.beam for slot in slots[:2]] == [11, 9]


# ---------------------------------------------------------------------------
# Result set and burst framing
# ---------------------------------------------------------------------------

def test_acknowledge_with_completion(panels):
    model = configured_model(bme.CombConfig(zp_mask=0xFFF), bme.GroupConfig(2, 4095), panels=panels)

    def one_sweep(beam, status_write=0):
        descriptor = bme.Descriptor(seq_index=0, beam=beam, length=2, first=True, last=True)
        model.run_sweep([constant_burst(descriptor, 0x03E803E8, panels)], status_write=status_write)

    one_sweep(1)
    assert model.status == bme.DONE and model.result_sweep == 1

    one_sweep(2, status_write=bme.DONE)
    assert model.status == bme.DONE
    assert model.result_sweep == 2 and model.results[0][0].beam == 2

    one_sweep(3)
    assert model.status == bme.DONE | bme.OVERRUN
    assert model.result_sweep == 2 and model.results[0][0].beam == 2
    assert model.read_register(bme.ADDR_SWEEP_COUNT) == 3


def test_burst_framing(panels):
    model = configured_model(bme.CombConfig(zp_mask=0xFFF), bme.GroupConfig(2, 4095), panels=panels)
    lanes = [0x03E803E8] * (2 * panels)
    tail = [0x07D007D0] * (2 * panels)

    assert model.offer_descriptor(bme.Descriptor(0, 4, 4, first=True))
    model.beat(lanes)
    model.beat(lanes, last=True)
    assert model.status == bme.LENGTH_ERR

    assert model.offer_descriptor(bme.Descriptor(0, 4, 2))
    model.beat(lanes)
    model.beat(lanes)
    assert model.offer_descriptor(bme.Descriptor(0, 6, 1, last=True))
    model.beat(tail)
    model.beat(tail, last=True)
    assert model.read_register(bme.ADDR_DROP_COUNT) == 2

    model.beat(lanes, last=True)
    model.finish_ranking()
    assert model.status == bme.DONE | bme.LENGTH_ERR | bme.BEAT_DROPPED
    for panel in range(panels):
        assert model.results[panel][0] == bme.Slot(True, 4, 0, 4 * 976)
        assert model.results[panel][1] == bme.Slot(True, 6, 0, 976)


# ---------------------------------------------------------------------------
# Panel count
# ---------------------------------------------------------------------------

def test_panel_lanes(panels):
    model = configured_model(bme.CombConfig(zp_mask=0xFFF), bme.GroupConfig(2, 4095), panels=panels)
    assert model.read_register(bme.ADDR_ID) == 0x424D0100 | panels

    # Lane 2p + pol of panel p carries I = Q = 1000 (p + 1)
    lanes = [bme.pack_lane(1000 * (lane // 2 + 1), 1000 * (lane // 2 + 1)) for lane in range(2 * panels)]
    try:
        model.beat(lanes[:-2])
    except ValueError:
        pass
    else:
        raise AssertionError("a beat with the lanes of one panel too few was taken")

    descriptor = bme.Descriptor(seq_index=0, beam=8, length=3, first=True, last=True)
    window = model.run_sweep([(descriptor, [(lanes, k == 2) for k in range(3)])])
    for panel in range(panels):
        increment = bme.interference_increment([2 * (1000 * (panel + 1)) ** 2] * 2)
        assert window[16 * panel:16 * panel + 4] == [0x80000008, 0, 0, 3 * increment], panel

    # The window ends after the last panel
    end = bme.ADDR_RESULTS + 0x40 * panels
    assert model.read_register(end - 0x40) == 0x80000008
    assert model.read_register(end - 0x40 + 0xC) == window[16 * panels - 13]
    assert model.read_register(end) == 0

    for panels_out in (2, 5):
        try:
            bme.BmeModel(panels_out)
        except ValueError:
            continue
        raise AssertionError(f"a model of {panels_out} panels was built")


# ---------------------------------------------------------------------------
# SATURATED in revision 2
# ---------------------------------------------------------------------------

SIGNAL_COMB = bme.CombConfig(nzp_mask=0xFFF)
ZP_COMB = bme.CombConfig(zp_mask=0xFFF)
CLIPPED = bme.pack_lane(-32768, -32768)
QUIET = bme.pack_lane(256, 256)


def single_sweep(model, beam, beats, word, status_write=0):
    descriptor = bme.Descriptor(seq_index=0, beam=beam, length=beats, first=True, last=True)
    model.run_sweep([constant_burst(descriptor, word, model.panels)], status_write=status_write)
    return model.read_register(bme.ADDR_RESULT_SWEEP)


def matched_burst(model, descriptor, amplitude, lanes):
    # An NZP element carries (a + jb) A, which descrambles to (2A, 0), and the others (A, A)
    comb = bme.CombConfig.from_register(model.comb)
    gold = bme.GoldGenerator(model.sequence_store[descriptor.seq_index])
    beats = []
    for k in range(descriptor.burst_length):
        if comb.classify(k) == bme.NZP:
            a, b = gold.next_signs()
            word = bme.pack_lane(a * amplitude, b * amplitude)
        else:
            word = bme.pack_lane(amplitude, amplitude)
        beats.append(([word if lane in lanes else 0 for lane in range(2 * model.panels)],
                      k == descriptor.burst_length - 1))
    return beats


def boundary_sweep(model, signal_panel=None, interference_panel=None):
    every_lane = range(2 * model.panels)
    signal_bursts = [(32, 32760, every_lane, 1024), (2, 21842, every_lane, 18), (2, 2, every_lane, 8)]
    if signal_panel is not None:
        signal_bursts.append((2, 10, (2 * signal_panel, 2 * signal_panel + 1), 2))
    interference_bursts = [(2, 32724, every_lane, 254), (2, 30982, every_lane, 3), (2, 2, every_lane, 8)]
    if interference_panel is not None:
        interference_bursts.append((2, 32, (2 * interference_panel, 2 * interference_panel + 1), 1))

    plan = [(SIGNAL_COMB, 1, burst) for burst in signal_bursts]
    plan += [(ZP_COMB, 2, burst) for burst in interference_bursts]
    for index, (comb, beam, (group_size, amplitude, lanes, length)) in enumerate(plan):
        model.configure(comb, bme.GroupConfig(group_size, 4095))
        descriptor = bme.Descriptor(seq_index=beam, beam=beam, length=length,
                                    first=index == 0, last=index == len(plan) - 1)
        assert model.offer_descriptor(descriptor)
        for lanes_words, last in matched_burst(model, descriptor, amplitude, lanes):
            model.beat(lanes_words, last)
    model.finish_ranking()
    return model.read_register(bme.ADDR_RESULT_SWEEP) >> 16


def test_saturated_held_set():
    model = configured_model(ZP_COMB, bme.GroupConfig(2, 4095), panels=4)
    assert model.read_register(bme.ADDR_ID) == 0x424D0104
    model = bme.BmeModel(4, revision=2)
    model.configure(ZP_COMB, bme.GroupConfig(2, 4095))
    model.write_register(bme.ADDR_CTRL, 1)
    assert model.read_register(bme.ADDR_ID) == 0x424D0204
    for panels, revision in ((3, 2), (4, 3)):
        try:
            bme.BmeModel(panels, revision=revision)
        except ValueError:
            continue
        raise AssertionError(f"a model of revision {revision} at {panels} panels was built")

    # 255 updates of 2^20 stay under 2^28 - 1, and the 256th exceeds it
    assert single_sweep(model, 3, 255, CLIPPED) == 1
    model.write_register(bme.ADDR_STATUS, bme.DONE)
    assert single_sweep(model, 3, 256, CLIPPED) == bme.SATURATED | 2

    # a clean sweep dropped while the clipped set is held
    assert single_sweep(model, 4, 40, QUIET) == bme.SATURATED | 2
    assert model.status == bme.DONE | bme.OVERRUN
    model.write_register(bme.ADDR_STATUS, bme.DONE | bme.OVERRUN)
    assert model.read_register(bme.ADDR_RESULT_SWEEP) == bme.SATURATED | 2
    assert single_sweep(model, 5, 40, QUIET) == 4

    # a clipped sweep dropped while a clean set is held
    assert single_sweep(model, 6, 300, CLIPPED) == 4
    assert model.status == bme.DONE | bme.OVERRUN
    model.write_register(bme.ADDR_STATUS, bme.DONE | bme.OVERRUN)
    assert single_sweep(model, 7, 40, QUIET) == 6

    # an acknowledge in the completion cycle loads the clipped set
    assert single_sweep(model, 8, 300, CLIPPED, status_write=bme.DONE) == bme.SATURATED | 7
    model.write_register(bme.ADDR_STATUS, bme.DONE)

    # an aborted clipped sweep is forgotten and not counted
    clipped_before = model.statistics.interference_saturations
    assert model.offer_descriptor(bme.Descriptor(0, 9, 300, first=True))
    for k in range(300):
        model.beat([CLIPPED] * 8, last=k == 299)
    assert model.statistics.interference_saturations == clipped_before + 4 * 45
    assert model.offer_descriptor(bme.Descriptor(0, 10, 1, first=True))
    assert model.status & bme.ABORTED
    assert single_sweep(model, 11, 40, QUIET) == 8

    # a core reset empties the held set and forgets the sweep in progress
    model.write_register(bme.ADDR_STATUS, bme.STATUS_FLAGS)
    assert single_sweep(model, 12, 300, CLIPPED) == bme.SATURATED | 9
    assert model.offer_descriptor(bme.Descriptor(0, 13, 300, first=True))
    for k in range(280):
        model.beat([CLIPPED] * 8)
    model.core_reset()
    assert model.read_register(bme.ADDR_RESULT_SWEEP) == 0
    assert single_sweep(model, 14, 40, QUIET) == 1

    # revision 1 keeps the bit hidden
    model = configured_model(ZP_COMB, bme.GroupConfig(2, 4095), panels=4)
    assert single_sweep(model, 3, 256, CLIPPED) == 1
    assert model.result_saturated


def test_saturated_boundary():
    entries = {beam: bme.gold_state(0x1234 + beam) for beam in (1, 2)}

    # signal: 32 groups of 2,146,435,200 and 9 of 3,727,815 make 2^36 - 1
    assert (2 * 32760 * 32 + 8) >> 4 == 131040 and 131040 ** 2 >> 3 == 2_146_435_200
    assert (2 * 21842 * 2 + 8) >> 4 == 5461 and 5461 ** 2 >> 3 == 3_727_815
    assert 32 * 2_146_435_200 + 9 * 3_727_815 == bme.SIGNAL_FIELD_MAX

    # interference: 254 updates of 1,045,761 and 3 of 937,387 make 2^28 - 1
    assert 32724 ** 2 >> 10 == 1_045_761 and 30982 ** 2 >> 10 == 937_387
    assert 254 * 1_045_761 + 3 * 937_387 == bme.INTERFERENCE_FIELD_MAX

    # amplitude 2 adds 0 to either field, amplitude 10 (signal) or 32 (ZP) adds 1
    assert (((2 * 2 * 2 + 8) >> 4) ** 2 * 2) >> 4 == 0 and (4 * 2 * 2) >> 12 == 0
    assert (((2 * 10 * 2 + 8) >> 4) ** 2 * 2) >> 4 == 1 and (4 * 32 * 32) >> 12 == 1

    def fresh_model():
        model = bme.BmeModel(4, revision=2)
        for index, value in entries.items():
            model.write_sequence_entry(index, value)
        model.write_register(bme.ADDR_CTRL, 1)
        return model

    model = fresh_model()
    assert boundary_sweep(model) == 0
    assert model.statistics.signal_saturations == model.statistics.interference_saturations == 0
    for panel in range(4):
        slots = model.results[panel]
        assert slots[0] == bme.Slot(True, 1, bme.SIGNAL_FIELD_MAX, 0), slots
        assert slots[1] == bme.Slot(True, 2, 0, bme.INTERFERENCE_FIELD_MAX), slots

    for panel in range(4):
        for field in ("signal", "interference"):
            model = fresh_model()
            if field == "signal":
                assert boundary_sweep(model, signal_panel=panel) == 1
            else:
                assert boundary_sweep(model, interference_panel=panel) == 1
            assert model.statistics.signal_saturations + model.statistics.interference_saturations == 1
            assert model.results[panel][0].signal == bme.SIGNAL_FIELD_MAX


# ---------------------------------------------------------------------------
# Script entry
# ---------------------------------------------------------------------------

if __name__ == "__main__":
    # A test with a panels argument runs once at each panel count
    tests = []
    for name, function in list(globals().items()):
        if not (name.startswith("test_") and callable(function)):
            continue
        if "panels" in inspect.signature(function).parameters:
            tests += [(f"{name}[PANELS={panels}]", functools.partial(function, panels))
                      for panels in bme.PANEL_COUNTS]
        else:
            tests.append((name, function))
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
