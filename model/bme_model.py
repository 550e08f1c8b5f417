# ===========================================================================
# bme_model.py : bit-exact reference model of Bogra-BME
# ===========================================================================

from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Sizes and limits
# ---------------------------------------------------------------------------

PANELS = 3
PANEL_COUNTS = (3, 4)
REVISIONS = (1, 2)
BEAMS = 16
SUBBANDS = 16
SLOTS = 4
SEQUENCE_ENTRIES = 128
SUBCARRIERS_PER_RB = 12

GOLD_NC = 1600
GOLD_MASK = (1 << 31) - 1

GROUP_SIZE_MIN = 2
GROUP_SIZE_MAX = 48
ROUNDED_MIN = -(1 << 17)
ROUNDED_MAX = (1 << 17) - 1
SIGNAL_SHIFT = 4
INTERFERENCE_SHIFT = 12
SIGNAL_FIELD_MAX = (1 << 36) - 1
INTERFERENCE_FIELD_MAX = (1 << 28) - 1

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_IRQ_ENABLE = 0x00C
ADDR_COMB = 0x010
ADDR_GROUP = 0x014
ADDR_SWEEP_COUNT = 0x018
ADDR_DROP_COUNT = 0x01C
ADDR_RESULT_SWEEP = 0x020
ADDR_RESULTS = 0x100
ADDR_SEQUENCE = 0x400

ID_VALUE = 0x424D << 16

CTRL_FIELDS = 0x00000001
IRQ_ENABLE_FIELDS = 0x0000003F
COMB_FIELDS = 0x03FFFFFF
GROUP_FIELDS = 0x0FFF003F

DONE = 1 << 0
OVERRUN = 1 << 1
LENGTH_ERR = 1 << 2
BEAT_DROPPED = 1 << 3
DESC_DROPPED = 1 << 4
ABORTED = 1 << 5
STATUS_FLAGS = 0x3F
CLEARING = 1 << 8
SWEEP_OPEN = 1 << 9
RANKING = 1 << 10
SATURATED = 1 << 16

NEITHER = 0
NZP = 1
ZP = 2


# ---------------------------------------------------------------------------
# Words and fields
# ---------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def pack_lane(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_lane(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def byte_merge(old, new, strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return (old & ~mask) | (new & mask)


@dataclass(frozen=True)
class Descriptor:
    seq_index: int
    beam: int
    length: int
    first: bool = False
    last: bool = False

    def encode(self):
        return ((self.seq_index & 0x7F)
                | (int(self.first) << 7)
                | (int(self.last) << 8)
                | ((self.beam & 0xF) << 9)
                | ((self.length & 0xFFF) << 13))

    @classmethod
    def decode(cls, word):
        return cls(seq_index=word & 0x7F,
                   beam=(word >> 9) & 0xF,
                   length=(word >> 13) & 0xFFF,
                   first=bool(word >> 7 & 1),
                   last=bool(word >> 8 & 1))

    @property
    def burst_length(self):
        return max(self.length, 1)


# ---------------------------------------------------------------------------
# Comb selection and subbands
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class CombConfig:
    nzp_mask: int = 0
    zp_mask: int = 0
    density: int = 0
    rb_offset: int = 0

    def to_register(self):
        return ((self.nzp_mask & 0xFFF)
                | ((self.zp_mask & 0xFFF) << 12)
                | ((self.density & 1) << 24)
                | ((self.rb_offset & 1) << 25))

    @classmethod
    def from_register(cls, word):
        return cls(nzp_mask=word & 0xFFF,
                   zp_mask=(word >> 12) & 0xFFF,
                   density=(word >> 24) & 1,
                   rb_offset=(word >> 25) & 1)

    def classify(self, k):
        re = k % SUBCARRIERS_PER_RB
        rb = k // SUBCARRIERS_PER_RB
        if self.density and rb % 2 != self.rb_offset:
            return NEITHER
        if self.nzp_mask >> re & 1:
            return NZP
        if self.zp_mask >> re & 1:
            return ZP
        return NEITHER


@dataclass(frozen=True)
class GroupConfig:
    group_size: int = 0
    subband_width: int = 0

    def to_register(self):
        return (self.group_size & 0x3F) | ((self.subband_width & 0xFFF) << 16)

    @classmethod
    def from_register(cls, word):
        return cls(group_size=word & 0x3F, subband_width=(word >> 16) & 0xFFF)

    @property
    def size(self):
        return min(max(self.group_size, GROUP_SIZE_MIN), GROUP_SIZE_MAX)

    def subband(self, k):
        width = max(self.subband_width, 1)
        return min(k // width, SUBBANDS - 1)


# ---------------------------------------------------------------------------
# Gold sequence (3GPP TS 38.211, section 5.2.1)
# ---------------------------------------------------------------------------

# State word: bits 30:0 hold x1(n) to x1(n+30), bits 62:32 hold x2(n) to
# x2(n+30). Bits 31 and 63 are stored by the block but never used, so the
# model writes them as zero and ignores them on load.

def gold_step(state):
    x1 = state & GOLD_MASK
    x2 = (state >> 32) & GOLD_MASK
    x1_next = (x1 ^ (x1 >> 3)) & 1
    x2_next = (x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1
    x1 = (x1 >> 1) | (x1_next << 30)
    x2 = (x2 >> 1) | (x2_next << 30)
    return (x2 << 32) | x1


def gold_output(state):
    return (state ^ (state >> 32)) & 1


def gold_state(c_init, offset=0):
    state = ((c_init & GOLD_MASK) << 32) | 1
    for _ in range(GOLD_NC + offset):
        state = gold_step(state)
    return state


class GoldGenerator:
    def __init__(self, state):
        self.state = state

    def next_bit(self):
        bit = gold_output(self.state)
        self.state = gold_step(self.state)
        return bit

    def next_signs(self):
        a = 1 - 2 * self.next_bit()
        b = 1 - 2 * self.next_bit()
        return a, b


# ---------------------------------------------------------------------------
# Element arithmetic
# ---------------------------------------------------------------------------

def descramble(i, q, a, b):
    return a * i + b * q, a * q - b * i


def round_group_sum(total):
    return (total + 8) >> 4


def saturate_group_sum(value):
    return min(max(value, ROUNDED_MIN), ROUNDED_MAX)


def reduce_group_sum(total):
    return saturate_group_sum(round_group_sum(total))


def energy(i, q):
    return i * i + q * q


def signal_increment(energies):
    return sum(energies) >> SIGNAL_SHIFT


def interference_increment(energies):
    return sum(energies) >> INTERFERENCE_SHIFT


def saturating_add(value, increment, maximum):
    return min(value + increment, maximum)


# ---------------------------------------------------------------------------
# Ranking and result slots
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Slot:
    valid: bool = False
    beam: int = 0
    signal: int = 0
    interference: int = 0

    def words(self):
        return [(int(self.valid) << 31) | (self.beam & 0xF),
                self.signal & 0xFFFFFFFF,
                (self.signal >> 32) & 0xFF,
                self.interference & 0xFFFFFFFF]


def rank_beams(beam_sums, visited):
    slots = []
    for beam in range(BEAMS):
        if beam not in visited:
            continue
        signal, interference = beam_sums[beam]

        # Move up only past strictly smaller sums, so ties keep the lower beam
        position = len(slots)
        while position > 0 and signal > slots[position - 1].signal:
            position -= 1
        if position < SLOTS:
            slots.insert(position, Slot(True, beam, signal, interference))
            del slots[SLOTS:]

    return slots + [Slot()] * (SLOTS - len(slots))


# ---------------------------------------------------------------------------
# Accumulator store
# ---------------------------------------------------------------------------

@dataclass
class Statistics:
    group_saturations: int = 0
    signal_saturations: int = 0
    interference_saturations: int = 0
    saturated_parts: set = field(default_factory=set)


class AccumulatorStore:
    def __init__(self, statistics):
        self.statistics = statistics
        self.clear()

    def clear(self):
        self.signal = [0] * (BEAMS * SUBBANDS)
        self.interference = [0] * (BEAMS * SUBBANDS)
        self.saturated = False

    def add_signal(self, address, increment):
        if self.signal[address] + increment > SIGNAL_FIELD_MAX:
            self.statistics.signal_saturations += 1
            self.saturated = True
        self.signal[address] = saturating_add(self.signal[address], increment, SIGNAL_FIELD_MAX)

    def add_interference(self, address, increment):
        if self.interference[address] + increment > INTERFERENCE_FIELD_MAX:
            self.statistics.interference_saturations += 1
            self.saturated = True
        self.interference[address] = saturating_add(self.interference[address], increment,
                                                    INTERFERENCE_FIELD_MAX)

    def beam_sums(self, beam):
        words = range(beam * SUBBANDS, (beam + 1) * SUBBANDS)
        signal = sum(self.signal[address] for address in words)
        interference = sum(self.interference[address] for address in words)
        return signal, interference


# ---------------------------------------------------------------------------
# Burst in flight
# ---------------------------------------------------------------------------

@dataclass
class Burst:
    descriptor: Descriptor
    comb: CombConfig
    group: GroupConfig
    gold: GoldGenerator
    lanes: int
    k: int = 0
    elements: int = 0
    subband: int = 0
    sums: list = field(init=False)

    def __post_init__(self):
        self.sums = [[0, 0] for _ in range(self.lanes)]


# ---------------------------------------------------------------------------
# Block model
# ---------------------------------------------------------------------------

class BmeModel:
    """Transaction-level model of the block as seen at its ports and registers.

    Time is not modelled. The clear pass and the pipeline drain are complete
    before the next call, and a ranking pass runs at finish_ranking(), so that
    a status write can be placed in the cycle in which a sweep finishes.

    Revision 2 exists only at four panels. It reads ID version 0x02 and
    shows SATURATED in RESULT_SWEEP bit 16. Revision 1 keeps the bit hidden.
    """

    def __init__(self, panels=PANELS, revision=1):
        if panels not in PANEL_COUNTS:
            raise ValueError(f"PANELS must be one of {PANEL_COUNTS}, not {panels}")
        if revision not in REVISIONS or (revision > 1 and panels != 4):
            raise ValueError(f"no revision {revision} at {panels} panels")
        self.panels = panels
        self.revision = revision
        self.sequence_store = [0] * SEQUENCE_ENTRIES
        self.statistics = Statistics()
        self.stores = [AccumulatorStore(self.statistics) for _ in range(panels)]
        self.enable = 0
        self.irq_enable = 0
        self.comb = 0
        self.group = 0
        self.staging = 0
        self.core_reset()

    # -- resets -------------------------------------------------------------

    def core_reset(self):
        self.status = 0
        self.drop_count = 0
        self.sweep_count = 0
        self.result_sweep = 0
        self.result_saturated = False
        self.results = [[Slot()] * SLOTS for _ in range(self.panels)]
        self.sweep_open = False
        self.ranking_pending = False
        self.visited = set()
        self.waiting = None
        self.burst = None
        self.at_boundary = True
        self._clear_stores()

    def axi_reset(self):
        self.irq_enable = 0
        self.comb = 0
        self.group = 0
        self.staging = 0
        self._set_enable(0)

    # -- AXI4-Lite registers ------------------------------------------------

    def write_register(self, address, data, strobe=0xF):
        address &= 0xFFC
        data &= 0xFFFFFFFF

        if address == ADDR_CTRL:
            self._set_enable(byte_merge(self.enable, data, strobe) & CTRL_FIELDS)
        elif address == ADDR_STATUS:
            self._write_status(data)
        elif address == ADDR_IRQ_ENABLE:
            self.irq_enable = byte_merge(self.irq_enable, data, strobe) & IRQ_ENABLE_FIELDS
        elif address == ADDR_COMB:
            self.comb = byte_merge(self.comb, data, strobe) & COMB_FIELDS
        elif address == ADDR_GROUP:
            self.group = byte_merge(self.group, data, strobe) & GROUP_FIELDS
        elif ADDR_SEQUENCE <= address < ADDR_SEQUENCE + 8 * SEQUENCE_ENTRIES:
            entry = (address - ADDR_SEQUENCE) >> 3
            if address & 4:
                self.sequence_store[entry] = (data << 32) | self.staging
            else:
                self.staging = data

    def read_register(self, address):
        address &= 0xFFC

        if address == ADDR_ID:
            return ID_VALUE | (self.revision << 8) | self.panels
        if address == ADDR_CTRL:
            return self.enable
        if address == ADDR_STATUS:
            return self.status_word()
        if address == ADDR_IRQ_ENABLE:
            return self.irq_enable
        if address == ADDR_COMB:
            return self.comb
        if address == ADDR_GROUP:
            return self.group
        if address == ADDR_SWEEP_COUNT:
            return self.sweep_count
        if address == ADDR_DROP_COUNT:
            return self.drop_count
        if address == ADDR_RESULT_SWEEP:
            if self.revision > 1 and self.result_saturated:
                return self.result_sweep | SATURATED
            return self.result_sweep
        if ADDR_RESULTS <= address < ADDR_RESULTS + 0x40 * self.panels:
            offset = address - ADDR_RESULTS
            slot = self.results[offset >> 6][(offset >> 4) & 3]
            return slot.words()[(offset >> 2) & 3]
        if ADDR_SEQUENCE <= address < ADDR_SEQUENCE + 8 * SEQUENCE_ENTRIES:
            entry = self.sequence_store[(address - ADDR_SEQUENCE) >> 3]
            if address & 4:
                return (entry >> 32) & 0xFFFFFFFF
            return entry & 0xFFFFFFFF
        return 0

    def status_word(self):
        word = self.status
        if self.sweep_open:
            word |= SWEEP_OPEN
        if self.ranking_pending:
            word |= RANKING
        return word

    @property
    def irq(self):
        return bool(self.status & self.irq_enable)

    def configure(self, comb, group):
        self.write_register(ADDR_COMB, comb.to_register())
        self.write_register(ADDR_GROUP, group.to_register())

    def write_sequence_entry(self, index, value):
        self.write_register(ADDR_SEQUENCE + 8 * index, value & 0xFFFFFFFF)
        self.write_register(ADDR_SEQUENCE + 8 * index + 4, value >> 32)

    def result_window(self):
        return [word for panel in self.results for slot in panel for word in slot.words()]

    # -- descriptors --------------------------------------------------------

    @property
    def desc_ready(self):
        return bool(self.enable) and self.waiting is None and not self.ranking_pending

    def offer_descriptor(self, descriptor):
        """Offer one descriptor; returns True when it is taken (handshake)."""
        if isinstance(descriptor, int):
            descriptor = Descriptor.decode(descriptor)
        if not self.desc_ready:
            return False

        if descriptor.first and self.sweep_open:
            self._abort()
            self.status |= DESC_DROPPED
            return True
        if not descriptor.first and not self.sweep_open:
            self.status |= DESC_DROPPED
            return True

        if descriptor.first:
            self.sweep_open = True
            self.visited = set()
        if descriptor.last:
            self.sweep_open = False
            self.ranking_pending = True

        # The store is read right after the handshake, into the preload register
        self.waiting = (descriptor, self.sequence_store[descriptor.seq_index])
        return True

    # -- stream -------------------------------------------------------------

    def beat(self, lanes, last=False):
        """Present one stream beat: one {Q, I} word per lane, and re_tlast."""
        if len(lanes) != 2 * self.panels:
            raise ValueError(f"expected {2 * self.panels} lane words, got {len(lanes)}")

        if self.burst is None:
            if self.enable and self.at_boundary and self.waiting is not None:
                self._start_burst()
            else:
                self._drop_beat()
                self.at_boundary = last
                return

        burst = self.burst
        beam = burst.descriptor.beam
        kind = burst.comb.classify(burst.k)
        subband = burst.group.subband(burst.k)

        if kind == NZP:
            a, b = burst.gold.next_signs()
            for lane, word in enumerate(lanes):
                i, q = unpack_lane(word)
                i_descrambled, q_descrambled = descramble(i, q, a, b)
                burst.sums[lane][0] += i_descrambled
                burst.sums[lane][1] += q_descrambled
            burst.elements += 1
            burst.subband = subband
            if burst.elements == burst.group.size:
                self._close_group()
        elif kind == ZP:
            address = (beam << 4) | subband
            for panel, store in enumerate(self.stores):
                energies = [energy(*unpack_lane(lanes[2 * panel + pol])) for pol in (0, 1)]
                store.add_interference(address, interference_increment(energies))

        burst.k += 1
        at_length = burst.k == burst.descriptor.burst_length
        if last or at_length:
            if burst.elements:
                self._close_group()
            if last != at_length:
                self.status |= LENGTH_ERR
            self.burst = None
        self.at_boundary = last

    # -- ranking ------------------------------------------------------------

    @property
    def ranking_ready(self):
        return self.ranking_pending and self.waiting is None and self.burst is None

    def finish_ranking(self, status_write=0):
        """Run the ranking pass and finish the sweep.

        status_write is a write of STATUS that takes effect in the same core
        cycle as the completion. It is applied first, so an acknowledge of
        DONE frees the held set for the new one.
        """
        if not self.ranking_ready:
            raise RuntimeError("no sweep is waiting for its ranking pass")

        self._write_status(status_write)

        ranked = []
        for store in self.stores:
            beam_sums = {beam: store.beam_sums(beam) for beam in range(BEAMS)}
            ranked.append(rank_beams(beam_sums, self.visited))
        saturated = any(store.saturated for store in self.stores)
        self._clear_stores()
        self.ranking_pending = False
        self.visited = set()
        self.sweep_count = (self.sweep_count + 1) & 0xFFFF

        if self.status & DONE:
            self.status |= OVERRUN
        else:
            self.results = ranked
            self.result_sweep = self.sweep_count
            self.result_saturated = saturated
            self.status |= DONE

    def run_sweep(self, bursts, status_write=0):
        """Run (descriptor, beats) pairs, each beat a (lanes, last) pair."""
        for descriptor, beats in bursts:
            if not self.offer_descriptor(descriptor):
                raise RuntimeError(f"descriptor not taken: {descriptor}")
            for lanes, last in beats:
                self.beat(lanes, last)
        if self.ranking_ready:
            self.finish_ranking(status_write)
        return self.result_window()

    # -- internals ----------------------------------------------------------

    def _start_burst(self):
        descriptor, state = self.waiting
        self.waiting = None
        self.burst = Burst(descriptor=descriptor,
                           comb=CombConfig.from_register(self.comb),
                           group=GroupConfig.from_register(self.group),
                           gold=GoldGenerator(state),
                           lanes=2 * self.panels)
        self.visited.add(descriptor.beam)

    def _close_group(self):
        burst = self.burst
        address = (burst.descriptor.beam << 4) | burst.subband
        energies = []
        for lane, sums in enumerate(burst.sums):
            reduced = []
            for part, total in zip("IQ", sums):
                value = reduce_group_sum(total)
                if value != round_group_sum(total):
                    self.statistics.group_saturations += 1
                    sign = "+" if value > 0 else "-"
                    self.statistics.saturated_parts.add((lane, part + sign))
                reduced.append(value)
            energies.append(energy(*reduced))

        for panel, store in enumerate(self.stores):
            store.add_signal(address, signal_increment(energies[2 * panel:2 * panel + 2]))

        burst.sums = [[0, 0] for _ in range(burst.lanes)]
        burst.elements = 0

    def _drop_beat(self):
        self.status |= BEAT_DROPPED
        self.drop_count = min(self.drop_count + 1, 0xFFFF)

    def _write_status(self, data):
        cleared = data & STATUS_FLAGS
        self.status &= ~cleared
        if cleared & BEAT_DROPPED:
            self.drop_count = 0

    def _set_enable(self, enable):
        self.enable = enable
        if not enable and (self.sweep_open or self.waiting is not None or self.burst is not None):
            self._abort()

    def _abort(self):
        if self.waiting is not None or self.burst is not None:
            self.status |= DESC_DROPPED
        self.waiting = None
        self.burst = None
        self.sweep_open = False
        self.ranking_pending = False
        self.visited = set()
        self.status |= ABORTED
        self._clear_stores()

    def _clear_stores(self):
        for store in self.stores:
            store.clear()
