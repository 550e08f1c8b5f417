#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py : directed case files from the reference model
# ===========================================================================

import argparse
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import bme_model as bme  # noqa: E402

MODE_RANDOM = 0
MODE_CONSTANT = 1
MODE_MATCHED = 2
MODE_TURNED = 3
SCRAMBLING_ID = 421


# ---------------------------------------------------------------------------
# Stimulus generator
# ---------------------------------------------------------------------------

class Stimulus:
    def __init__(self, mode, seed, shift, constant, panels=bme.PANELS):
        self.mode = mode
        self.state = seed
        self.shift = shift
        self.constant = constant
        self.lanes = 2 * panels

    def _random_word(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        i = bme.to_signed(x, 16) >> self.shift
        q = bme.to_signed(x >> 16, 16) >> self.shift
        return bme.pack_lane(i, q)

    # An NZP element carries (a + jb) times the target, which descrambles to
    # twice the target. The target X + jY is turned by j per lane and per
    # sequence entry, so every lane meets all four directions.
    def _turned_lane(self, turns, signs):
        x = bme.to_signed(self.constant, 16)
        y = bme.to_signed(self.constant >> 16, 16)
        for _ in range(turns % 4):
            x, y = -y, x
        if signs is None:
            return bme.pack_lane(x, y)
        a, b = signs
        return bme.pack_lane(a * x - b * y, b * x + a * y)

    def burst(self, descriptor, comb, state):
        gold = bme.GoldGenerator(state)
        amplitude = bme.to_signed(self.constant, 16)
        length = descriptor.burst_length
        beats = []
        for k in range(length):
            if self.mode == MODE_RANDOM:
                lanes = [self._random_word() for _ in range(self.lanes)]
            elif self.mode == MODE_CONSTANT:
                lanes = [self.constant] * self.lanes
            elif self.mode == MODE_TURNED:
                signs = gold.next_signs() if comb.classify(k) == bme.NZP else None
                lanes = [self._turned_lane(lane + descriptor.seq_index, signs)
                         for lane in range(self.lanes)]
            elif comb.classify(k) == bme.NZP:
                a, b = gold.next_signs()
                lanes = [bme.pack_lane(a * amplitude, b * amplitude)] * self.lanes
            else:
                lanes = [bme.pack_lane(amplitude, amplitude)] * self.lanes
            beats.append((lanes, k == length - 1))
        return beats


# ---------------------------------------------------------------------------
# Case description
# ---------------------------------------------------------------------------

def csi_rs_c_init(slot, symbol, scrambling_id=SCRAMBLING_ID):
    # CSI-RS initialization of 3GPP TS 38.211, section 7.4.1.5.2, 14 symbols a slot
    return ((1 << 10) * (14 * slot + symbol + 1) * (2 * scrambling_id + 1)
            + scrambling_id) % (1 << 31)


@dataclass
class Case:
    name: str
    purpose: list
    comb: bme.CombConfig
    group: bme.GroupConfig
    entries: dict
    descriptors: list
    mode: int
    seed: int = 0
    shift: int = 0
    constant: int = 0
    notes: list = field(default_factory=list)

    def register_writes(self):
        writes = [(bme.ADDR_COMB, self.comb.to_register()),
                  (bme.ADDR_GROUP, self.group.to_register())]
        for index in sorted(self.entries):
            value = self.entries[index]
            writes.append((bme.ADDR_SEQUENCE + 8 * index, value & 0xFFFFFFFF))
            writes.append((bme.ADDR_SEQUENCE + 8 * index + 4, value >> 32))
        writes.append((bme.ADDR_IRQ_ENABLE, bme.DONE))
        writes.append((bme.ADDR_CTRL, 1))
        return writes


def sweep(entries_and_beams, length):
    count = len(entries_and_beams)
    return [bme.Descriptor(seq_index=entry, beam=beam, length=length,
                           first=index == 0, last=index == count - 1)
            for index, (entry, beam) in enumerate(entries_and_beams)]


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def zp_directed():
    return Case(
        name="zp_directed",
        purpose=["Every element ZP and one subband, so all 3168 updates of the burst",
                 "meet one word. I = Q = 1000 on every lane gives 976 per update."],
        comb=bme.CombConfig(nzp_mask=0x000, zp_mask=0xFFF),
        group=bme.GroupConfig(group_size=2, subband_width=4095),
        entries={0: bme.gold_state(csi_rs_c_init(0, 4))},
        descriptors=[bme.Descriptor(seq_index=0, beam=5, length=3168, first=True, last=True)],
        mode=MODE_CONSTANT,
        constant=0x03E803E8)


def g2_random():
    return Case(
        name="g2_random",
        purpose=["Groups of 2 on random data, with bursts of 3168, 1, 3 and 700",
                 "subcarriers. The bursts of 1 and 3 close partial groups."],
        comb=bme.CombConfig(nzp_mask=0x249, zp_mask=0x492),
        group=bme.GroupConfig(group_size=2, subband_width=204),
        entries={index: bme.gold_state(csi_rs_c_init(2, symbol))
                 for index, symbol in enumerate((4, 5, 8, 9))},
        descriptors=[bme.Descriptor(seq_index=0, beam=3, length=3168, first=True),
                     bme.Descriptor(seq_index=1, beam=9, length=1),
                     bme.Descriptor(seq_index=2, beam=0, length=3),
                     bme.Descriptor(seq_index=3, beam=12, length=700, last=True)],
        mode=MODE_RANDOM,
        seed=0x12345678,
        shift=0)


def g48_saturation():
    return Case(
        name="g48_saturation",
        purpose=["Groups of 48 matched to the Gold sequence at A = 32767, so every",
                 "group sum saturates at 131071 and subband 15 of beam 7 saturates",
                 "the 36-bit signal field."],
        comb=bme.CombConfig(nzp_mask=0xFFF, zp_mask=0x000),
        group=bme.GroupConfig(group_size=48, subband_width=96),
        entries={index: bme.gold_state(csi_rs_c_init(3 + index, 12)) for index in range(16)},
        descriptors=sweep([(index, 7) for index in range(16)], 3168),
        mode=MODE_MATCHED,
        constant=0x00007FFF)


def group_saturation():
    return Case(
        name="group_saturation",
        purpose=["Groups of 48 at full scale in the turned stimulus, so that over the",
                 "four bursts every lane saturates I and Q at both ends. Each burst of",
                 "500 ends in a partial group of 20, which does not saturate. Bursts on",
                 "entries 1 and 3 give equal sums, and the lower beam is reported first."],
        comb=bme.CombConfig(nzp_mask=0xFFF, zp_mask=0x000),
        group=bme.GroupConfig(group_size=48, subband_width=100),
        entries={index: bme.gold_state(csi_rs_c_init(9, 2 + index)) for index in range(4)},
        descriptors=sweep([(0, 3), (1, 12), (2, 7), (3, 0)], 500),
        mode=MODE_TURNED,
        constant=0x00007FFF)


def intf_saturation():
    return Case(
        name="intf_saturation",
        purpose=["Every element ZP at I = Q = -32768, so each update adds 2^20 and",
                 "the 28-bit interference field saturates after 256 updates."],
        comb=bme.CombConfig(nzp_mask=0x000, zp_mask=0xFFF),
        group=bme.GroupConfig(group_size=2, subband_width=4095),
        entries={0: bme.gold_state(csi_rs_c_init(1, 4))},
        descriptors=[bme.Descriptor(seq_index=0, beam=15, length=3168, first=True, last=True)],
        mode=MODE_CONSTANT,
        constant=0x80008000)


def ties():
    return Case(
        name="ties",
        purpose=["Identical bursts for beams 2, 6 and 9 give equal signal sums, and",
                 "beam 11 is measured twice, so its sum is exactly double. Beam 14",
                 "sees ZP elements only. Bursts arrive out of beam order."],
        comb=bme.CombConfig(nzp_mask=0x0C0, zp_mask=0x003),
        group=bme.GroupConfig(group_size=4, subband_width=48),
        entries={0: bme.gold_state(csi_rs_c_init(5, 6))},
        descriptors=[bme.Descriptor(seq_index=0, beam=9, length=600, first=True),
                     bme.Descriptor(seq_index=0, beam=11, length=600),
                     bme.Descriptor(seq_index=0, beam=2, length=600),
                     bme.Descriptor(seq_index=0, beam=14, length=6),
                     bme.Descriptor(seq_index=0, beam=6, length=600),
                     bme.Descriptor(seq_index=0, beam=11, length=600, last=True)],
        mode=MODE_CONSTANT,
        constant=0xFF38012C)


def sweep_random():
    return Case(
        name="sweep_random",
        purpose=["The workload sweep: 16 full bursts for beams 0 to 15, with NZP and",
                 "ZP elements in even resource blocks only and random data at a",
                 "quarter of full scale."],
        comb=bme.CombConfig(nzp_mask=0x041, zp_mask=0x820, density=1, rb_offset=0),
        group=bme.GroupConfig(group_size=6, subband_width=198),
        entries={8 * beam + 7: bme.gold_state(csi_rs_c_init(beam, 12)) for beam in range(16)},
        descriptors=sweep([(8 * beam + 7, beam) for beam in range(16)], 3168),
        mode=MODE_RANDOM,
        seed=0xC0FFEE01,
        shift=2)


# ---------------------------------------------------------------------------
# Case checks
# ---------------------------------------------------------------------------

def check_zp_directed(case, model):
    for panel in range(model.panels):
        best, *rest = model.results[panel]
        assert best == bme.Slot(True, 5, 0, 3168 * 976), best
        assert all(slot == bme.Slot() for slot in rest)


def check_g48_saturation(case, model):
    assert model.statistics.group_saturations > 0, "group sums never saturated"
    assert model.statistics.signal_saturations > 0, "signal field never saturated"
    for panel in range(model.panels):
        best = model.results[panel][0]
        assert best.signal == 15 * 32 * 2147450880 + bme.SIGNAL_FIELD_MAX, best
    case.notes.append("Subbands 0 to 14 take 32 groups of 2147450880 each (68718428160),")
    case.notes.append("and subband 15 saturates at 68719476735.")
    case.notes.append(f"Group sums saturated: {model.statistics.group_saturations}")
    case.notes.append(f"Signal field updates saturated: {model.statistics.signal_saturations}")


def check_group_saturation(case, model):
    for lane in range(2 * model.panels):
        parts = {part for index, part in model.statistics.saturated_parts if index == lane}
        assert parts == {"I+", "I-", "Q+", "Q-"}, (lane, parts)

    # A full group reduces to 131071 or -131072 in one part and 0 in the
    # other, and the partial group of 20 to 81918 or -81917.
    full = {"+": 131071 ** 2, "-": 131072 ** 2}
    partial = {"+": 81918 ** 2, "-": 81917 ** 2}
    for panel in range(model.panels):
        expected = {}
        for descriptor in case.descriptors:
            signs = ["+" if (2 * panel + pol + descriptor.seq_index) % 4 < 2 else "-"
                     for pol in (0, 1)]
            expected[descriptor.beam] = (10 * (sum(full[sign] for sign in signs) >> 4)
                                         + (sum(partial[sign] for sign in signs) >> 4))
        slots = model.results[panel]
        assert {slot.beam: slot.signal for slot in slots} == expected, (panel, slots)
        assert all(slot.valid and slot.interference == 0 for slot in slots), slots
        assert [slot.signal for slot in slots] == sorted(expected.values(), reverse=True), slots
    case.notes.append("Full groups of both lanes add 2147450880 (+ +), 2147467264 (+ -)")
    case.notes.append("or 2147483648 (- -) to the signal field.")
    case.notes.append(f"Group sums saturated: {model.statistics.group_saturations}")


def check_intf_saturation(case, model):
    assert model.statistics.interference_saturations > 0, "interference field never saturated"
    for panel in range(model.panels):
        best = model.results[panel][0]
        assert best == bme.Slot(True, 15, 0, bme.INTERFERENCE_FIELD_MAX), best
    case.notes.append("Interference field updates saturated: "
                      f"{model.statistics.interference_saturations}")


def check_ties(case, model):
    for panel in range(model.panels):
        slots = model.results[panel]
        assert [slot.beam for slot in slots] == [11, 2, 6, 9], slots
        assert slots[1].signal == slots[2].signal == slots[3].signal > 0, slots
        assert slots[0].signal == 2 * slots[1].signal, slots


CHECKS = {
    "zp_directed": check_zp_directed,
    "g48_saturation": check_g48_saturation,
    "group_saturation": check_group_saturation,
    "intf_saturation": check_intf_saturation,
    "ties": check_ties,
}

CASES = [zp_directed, g2_random, g48_saturation, group_saturation, intf_saturation, ties,
         sweep_random]


# ---------------------------------------------------------------------------
# Case file
# ---------------------------------------------------------------------------

def cases_dir(panels):
    if panels == bme.PANELS:
        return ROOT / "tests" / "cases"
    return ROOT / "tests" / "cases" / f"p{panels}"


def run_case(case, panels):
    model = bme.BmeModel(panels)
    writes = case.register_writes()
    for address, data in writes:
        model.write_register(address, data)

    stimulus = Stimulus(case.mode, case.seed, case.shift, case.constant, panels)
    comb = bme.CombConfig.from_register(model.comb)
    for descriptor in case.descriptors:
        if not model.offer_descriptor(descriptor):
            raise RuntimeError(f"{case.name}: descriptor not taken: {descriptor}")
        state = model.sequence_store[descriptor.seq_index]
        for lanes, last in stimulus.burst(descriptor, comb, state):
            model.beat(lanes, last)
    model.finish_ranking()

    if case.name in CHECKS:
        CHECKS[case.name](case, model)

    expected = model.result_window() + [model.result_sweep, model.status & bme.STATUS_FLAGS]
    return model, writes, expected


def figure_lines(model):
    lines = []
    for panel in range(model.panels):
        for index, slot in enumerate(model.results[panel]):
            if slot.valid:
                lines.append(f"  panel {panel}  slot {index}  beam {slot.beam:2d}"
                             f"  signal {slot.signal:14d}  interference {slot.interference:10d}")
            else:
                lines.append(f"  panel {panel}  slot {index}  invalid")
    lines.append(f"  RESULT_SWEEP {model.result_sweep}"
                 f"  STATUS[5:0] 0x{model.status & bme.STATUS_FLAGS:02x}")
    return lines


def case_text(case, panels):
    model, writes, expected = run_case(case, panels)

    comments = [
        "=" * 75,
        f"{case.name}.hex : directed case of Bogra-BME",
        "=" * 75,
        "Generated by tests/gen_cases.py from the reference model. Do not edit.",
        "",
        *case.purpose,
        "",
        f"PANELS {model.panels}, {len(case.descriptors)} bursts, stimulus mode {case.mode}",
        "Expected figures (decimal):",
        *figure_lines(model),
    ]
    if case.notes:
        comments += ["", *case.notes]

    words = [("register writes", [len(writes)]
              + [word for pair in writes for word in pair]),
             ("stimulus: SEED, SHIFT, MODE, CONST",
              [case.seed, case.shift, case.mode, case.constant]),
             ("descriptors", [len(case.descriptors)]
              + [descriptor.encode() for descriptor in case.descriptors]),
             ("expected: result window, RESULT_SWEEP, STATUS[5:0]",
              [len(expected)] + expected)]

    lines = [f"// {line}".rstrip() for line in comments]
    for label, values in words:
        lines.append(f"// {label}")
        lines += [f"{value & 0xFFFFFFFF:08x}" for value in values]
    return "\n".join(lines) + "\n", model, case


def generate(directory, panels):
    directory.mkdir(parents=True, exist_ok=True)
    names = []
    for builder in CASES:
        text, model, case = case_text(builder(), panels)
        (directory / f"{case.name}.hex").write_text(text)
        names.append(case.name)
        best = model.results[0][0]
        print(f"{case.name:16s} slot 0 beam {best.beam:2d} signal {best.signal} "
              f"interference {best.interference}")
        for note in case.notes:
            print(f"{'':16s} {note}")
    return names


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def check(directory, panels):
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name in generate(Path(scratch), panels):
            fresh = (Path(scratch) / f"{name}.hex").read_bytes()
            committed = directory / f"{name}.hex"
            if not committed.is_file():
                print(f"MISSING {committed}")
                failures += 1
            elif committed.read_bytes() != fresh:
                print(f"DIFFERS {committed}")
                failures += 1
    print(f"PANELS {panels}: {len(CASES) - failures} passed, {failures} failed")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Write the directed case files.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("--panels", type=int, choices=bme.PANEL_COUNTS,
                        help="one panel count only (default: every panel count)")
    parser.add_argument("--output", type=Path,
                        help="folder for the case files (with --panels only)")
    arguments = parser.parse_args()
    if arguments.output and not arguments.panels:
        parser.error("--output needs --panels")

    counts = [arguments.panels] if arguments.panels else list(bme.PANEL_COUNTS)
    failures = 0
    for panels in counts:
        directory = arguments.output or cases_dir(panels)
        if arguments.check:
            failures += check(directory, panels)
        else:
            print(f"PANELS {panels}: {directory}")
            generate(directory, panels)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
