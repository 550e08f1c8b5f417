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
