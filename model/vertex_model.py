import math
import sys
from collections import namedtuple
from dataclasses import dataclass, field

TRACKS_MAX = 256
BINS = 256
VERTICES_MAX = 6
ACCEPT_MAX = 64
SUM_BITS = 48
COUNT_MAX = 0xFFFFFFFF

ID_VALUE = 0x56545802
NULL_VERTEX = 1 << 63


# BIT FIELDS

def get_field(word, lsb, width, signed=False):
    value = (word >> lsb) & ((1 << width) - 1)
    if signed and value >> (width - 1):
        value -= 1 << width
    return value


def put_field(value, lsb, width):
    return (value & ((1 << width) - 1)) << lsb


def saturate(value, width):
    limit = 1 << (width - 1)
    return max(-limit, min(limit - 1, value))


# SINE TABLE

def build_sine_table():
    table = []
    for i in range(1024):
        value = 256 * math.sin(2 * math.pi * i / 1024)
        # Floating rounding cannot move an entry. The float error of value is
        # below 1e-12, and the nearest value to a half is 7e-4 away from it.
        assert abs(value - math.floor(value) - 0.5) > 1e-9
        table.append(math.floor(value + 0.5))

    # quarter points and symmetry
    assert (table[0], table[256], table[512], table[768]) == (0, 256, 0, -256)
    for i in range(1024):
        assert table[(512 - i) % 1024] == table[i]
        assert table[(1024 - i) % 1024] == -table[i]
    return table


SIN = build_sine_table()


# TRACK WORD

Track = namedtuple("Track", "z0 d0 phi tanl pt")


def encode_track(z0, d0, phi, tanl, pt, spare=0):
    return (put_field(z0, 47, 16) | put_field(d0, 36, 11) | put_field(phi, 24, 12)
            | put_field(tanl, 14, 10) | put_field(pt, 6, 8) | put_field(spare, 0, 6))


def decode_track(word):
    if word >> 63 & 1:
        return None
    return Track(z0=get_field(word, 47, 16, True),
                 d0=get_field(word, 36, 11, True),
                 phi=get_field(word, 24, 12),
                 tanl=get_field(word, 14, 10, True),
                 pt=get_field(word, 6, 8))


# REGISTERS

REG_ID = 0x000
REG_COMMIT = 0x004
REG_D0_MAX = 0x008
REG_D0_CLASS = 0x00C
REG_WEIGHT = (0x010, 0x014, 0x018, 0x01C)
REG_Z_BINNING = 0x020
REG_BEAM_SPOT = 0x024
REG_PRIOR = 0x028
REG_SEED = 0x02C
REG_WINDOW = 0x030
REG_CLASS_WEIGHT = 0x034
REG_EVENTS = 0x040
REG_DROPPED = 0x044
REG_SPLIT = 0x048

# (register, lsb, width, signed) of every configuration field, one entry per element
CONFIG_FIELDS = {
    "d0_max": [(REG_D0_MAX, 0, 11, False)],
    "class_edge1": [(REG_D0_CLASS, 0, 11, False)],
    "class_edge2": [(REG_D0_CLASS, 16, 11, False)],
    "weight": [(REG_WEIGHT[n // 4], 8 * (n % 4), 7, False) for n in range(16)],
    "z_shift": [(REG_Z_BINNING, 0, 2, False)],
    "beam_x": [(REG_BEAM_SPOT, 0, 12, True)],
    "beam_y": [(REG_BEAM_SPOT, 16, 12, True)],
    "prior_weight": [(REG_PRIOR, 0, 8, False)],
    "class_weight": [(REG_CLASS_WEIGHT, 4 * n, 3, False) for n in range(3)],
    "seed_threshold": [(REG_SEED, 0, 20, False)],
    "half_width": [(REG_WINDOW, 0, 3, False)],
}

SHADOW_MASKS = {}
for places in CONFIG_FIELDS.values():
    for register, lsb, width, _ in places:
        SHADOW_MASKS[register] = SHADOW_MASKS.get(register, 0) | put_field(-1, lsb, width)


@dataclass(frozen=True)
class Config:
    d0_max: int = 400
    class_edge1: int = 20
    class_edge2: int = 80
    weight: tuple = tuple(8 * n + 7 for n in range(16))
    z_shift: int = 0
    beam_x: int = 0
    beam_y: int = 0
    prior_weight: int = 16
    class_weight: tuple = (4, 2, 1)
    seed_threshold: int = 64
    half_width: int = 3


def encode_registers(config, registers=None):
    registers = dict(registers or {})
    for name, places in CONFIG_FIELDS.items():
        values = getattr(config, name)
        if len(places) == 1:
            values = (values,)
        for (register, lsb, width, _), value in zip(places, values):
            word = registers.get(register, 0) & ~put_field(-1, lsb, width)
            registers[register] = word | put_field(value, lsb, width)
    return registers


def decode_registers(registers):
    fields = {}
    for name, places in CONFIG_FIELDS.items():
        values = tuple(get_field(registers[register], lsb, width, signed)
                       for register, lsb, width, signed in places)
        fields[name] = values if len(places) > 1 else values[0]
    return Config(**fields)


RESET_REGISTERS = encode_registers(Config())


# INGEST

def number_tracks(a_words, b_words):
    # Lockstep order A0 B0 A1 B1, the longer stream going on alone. A null word
    # takes no number wherever it stands, and its other bits are ignored.
    ordered = []
    for i in range(max(len(a_words), len(b_words))):
        for words in (a_words, b_words):
            if i < len(words):
                track = decode_track(words[i])
                if track is not None:
                    ordered.append(track)
    return ordered[:TRACKS_MAX], max(0, len(ordered) - TRACKS_MAX)


# VOTE

Vote = namedtuple("Vote", "in_range cls weight bin")


def vote_of(track, config):
    ad0 = abs(track.d0)
    if ad0 < config.class_edge1:
        cls = 0
    elif ad0 < config.class_edge2:
        cls = 1
    else:
        cls = 2
    return Vote(in_range=ad0 <= config.d0_max,
                cls=cls,
                weight=config.weight[track.pt >> 4],
                bin=(track.z0 >> (8 + config.z_shift)) + 128)


def fill_histogram(votes):
    histogram = [[0, 0, 0] for _ in range(BINS)]
    for vote in votes:
        if vote.in_range:
            histogram[vote.bin][vote.cls] += vote.weight
    for sums in histogram:
        assert max(sums) < 1 << 15
    return histogram


# PEAK SEARCH

def find_seed(histogram, class_weight):
    w = [0] + [sum(cw * h for cw, h in zip(class_weight, sums)) for sums in histogram] + [0]
    window_sums = [w[b] + w[b + 1] + w[b + 2] for b in range(BINS)]
    peak = max(window_sums)
    return window_sums.index(peak), peak


# COMPATIBILITY AND ACCEPTANCE

def half_bin(z0, z_shift):
    return (z0 >> (7 + z_shift)) + 256


def in_window(track, seed, config):
    k = config.half_width
    zh = half_bin(track.z0, config.z_shift)
    return 2 * seed + 1 - k <= zh < 2 * seed + 1 + k


def compatible_slots(tracks, votes, used, seed, config):
    # Slots at or above the track count are never looked at, which is the
    # model's form of the count bound on stale slots.
    return [n for n, track in enumerate(tracks)
            if not used[n] and votes[n].in_range and in_window(track, seed, config)]


# FIT

def fit_terms(track):
    p = track.phi >> 2
    s = SIN[p]
    c = SIN[(p + 256) % 1024]
    P = (track.tanl * c) >> 7
    Q = (track.tanl * s) >> 7
    return {
        "Nxx": s * s + ((P * P) >> 6),
        "Nxy": -(s * c) + ((P * Q) >> 6),
        "Nxz": -4 * P,
        "Nyy": c * c + ((Q * Q) >> 6),
        "Nyz": -4 * Q,
        "Nzz": 1024,
        "Rx": -(s * track.d0) - ((P * track.z0) >> 6),
        "Ry": (c * track.d0) - ((Q * track.z0) >> 6),
        "Rz": 4 * track.z0,
    }


SUM_NAMES = ("Nxx", "Nxy", "Nxz", "Nyy", "Nyz", "Nzz", "Rx", "Ry", "Rz")


def fit_sums(tracks):
    sums = dict.fromkeys(SUM_NAMES, 0)
    for track in tracks:
        for name, term in fit_terms(track).items():
            sums[name] += term
    return sums


def add_prior(sums, config):
    sums = dict(sums)
    sums["Nxx"] += config.prior_weight * 4096
    sums["Nyy"] += config.prior_weight * 4096
    sums["Rx"] += config.prior_weight * config.beam_x * 16
    sums["Ry"] += config.prior_weight * config.beam_y * 16

    # 64 tracks and the largest prior stay far inside 48 bits, so the
    # accumulators never wrap.
    for value in sums.values():
        assert -(1 << (SUM_BITS - 1)) <= value < 1 << (SUM_BITS - 1)
    return sums


# SOLVER

def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def normalize(values, bits):
    shift = max(0, max(abs(v) for v in values).bit_length() - bits)
    return [v >> shift for v in values], shift


def solve(sums):
    (nxx, nxy, nxz, nyy, nyz, nzz), sN = normalize(
        [sums[name] for name in ("Nxx", "Nxy", "Nxz", "Nyy", "Nyz", "Nzz")], 17)
    (rx, ry, rz), sR = normalize([sums["Rx"], sums["Ry"], sums["Rz"]], 23)

    cxx = nyy * nzz - nyz * nyz
    cxy = nxz * nyz - nxy * nzz
    cxz = nxy * nyz - nxz * nyy
    cyy = nxx * nzz - nxz * nxz
    cyz = nxy * nxz - nxx * nyz
    czz = nxx * nyy - nxy * nxy

    det = nxx * cxx + nxy * cxy + nxz * cxz
    if det <= 0:
        return True, 0, 0, 0

    ux = cxx * rx + cxy * ry + cxz * rz
    uy = cxy * rx + cyy * ry + cyz * rz
    uz = cxz * rx + cyz * ry + czz * rz

    e = sR - sN + 8
    scale_up = 1 << max(e, 0)
    scale_down = det << max(-e, 0)
    x = divide_toward_zero(ux * scale_up, scale_down)
    y = divide_toward_zero(uy * scale_up, scale_down)
    z = divide_toward_zero(uz * scale_up, scale_down)
    return False, saturate(x, 12), saturate(y, 12), saturate(z, 16)


# REMOVAL

def remove_votes(histogram, votes):
    for vote in votes:
        histogram[vote.bin][vote.cls] -= vote.weight
        assert histogram[vote.bin][vote.cls] >= 0


# VERTEX WORD

def vertex_word(singular, index, tracks, x, y, z, seed):
    return (put_field(singular, 62, 1) | put_field(index, 59, 3) | put_field(tracks, 52, 7)
            | put_field(z, 36, 16) | put_field(x, 24, 12) | put_field(y, 12, 12)
            | put_field(seed, 4, 8))


def decode_vertex(word):
    return {
        "null": get_field(word, 63, 1),
        "singular": get_field(word, 62, 1),
        "index": get_field(word, 59, 3),
        "tracks": get_field(word, 52, 7),
        "z": get_field(word, 36, 16, True),
        "x": get_field(word, 24, 12, True),
        "y": get_field(word, 12, 12, True),
        "seed": get_field(word, 4, 8),
    }


# EVENT

Iteration = namedtuple("Iteration", "seed peak compatible accepted word")


@dataclass
class EventResult:
    words: list = field(default_factory=list)
    iterations: list = field(default_factory=list)
    stored: int = 0
    dropped: int = 0
    split: int = 0


def process_event(config, tracks):
    votes = [vote_of(track, config) for track in tracks]
    histogram = fill_histogram(votes)
    used = [False] * len(tracks)
    result = EventResult(stored=len(tracks))

    while len(result.iterations) < VERTICES_MAX:
        seed, peak = find_seed(histogram, config.class_weight)
        if peak <= config.seed_threshold:
            break

        compatible = compatible_slots(tracks, votes, used, seed, config)
        accepted = compatible[:ACCEPT_MAX]
        if len(compatible) > ACCEPT_MAX:
            result.split += 1       # once per seed, so a vertex found three times counts twice
        if not accepted:
            break

        # A singular fit still removes its tracks' votes.
        sums = add_prior(fit_sums(tracks[n] for n in accepted), config)
        singular, x, y, z = solve(sums)
        remove_votes(histogram, [votes[n] for n in accepted])
        for n in accepted:
            used[n] = True

        word = vertex_word(singular, len(result.iterations), len(accepted), x, y, z, seed)
        result.iterations.append(Iteration(seed, peak, compatible, accepted, word))

    words = [iteration.word for iteration in result.iterations] or [NULL_VERTEX]
    result.words = [(int(n == len(words) - 1), word) for n, word in enumerate(words)]
    return result


class OrderDependent(Exception):
    pass


# BLOCK

class VertexFinder:
    def __init__(self):
        self.shadow = dict(RESET_REGISTERS)
        self.transfer = dict(RESET_REGISTERS)
        self.active = decode_registers(self.transfer)
        self.counters = [0, 0, 0]          # EVENTS, DROPPED, SPLIT in the core
        self.status = [0, 0, 0]            # their copy on the APB side
        self.output = []
        self.history = []                  # (first output word, APB copy before) of each event

    # APB

    def apb_write(self, address, data, strobe=0xF):
        """Returns True when the write is refused (PSLVERR)."""
        # Addresses are matched whole, so one that is not a multiple of 4
        # holds no register.
        if address == REG_COMMIT:
            if strobe & 1 and data & 1:
                self.commit()
            return False
        if address not in SHADOW_MASKS:
            return True

        # The half_width check applies to bits 2:0 after the byte strobes, so a
        # write of 8 is refused as 0.
        byte_mask = sum(0xFF << (8 * n) for n in range(4) if strobe >> n & 1)
        word = (self.shadow[address] & ~byte_mask) | (data & byte_mask)
        word &= SHADOW_MASKS[address]
        if address == REG_WINDOW and not 3 <= word <= 7:
            return True
        self.shadow[address] = word
        return False

    def apb_read(self, address):
        """Returns (data, refused)."""
        if address == REG_ID:
            return ID_VALUE, False
        if address == REG_COMMIT:
            return 0, False
        if address in SHADOW_MASKS:
            return self.shadow[address], False
        if address in (REG_EVENTS, REG_DROPPED, REG_SPLIT):
            return self.status[(address - REG_EVENTS) // 4], False
        # A refused read returns 0, like every unused bit.
        return 0, True

    def commit(self):
        # The core captures the transfer register a few ns after the request
        # rises, long before any later record can take an event's first word.
        # This holds for a commit followed at once by an APB reset as well.
        self.transfer = dict(self.shadow)
        self.active = decode_registers(self.transfer)

    # RESETS

    def apb_reset(self):
        # The counter copies are APB registers too, so they read 0 until the
        # status of the next completed event arrives.
        self.shadow = dict(RESET_REGISTERS)
        self.transfer = dict(RESET_REGISTERS)
        self.status = [0, 0, 0]
        self.history = [(first, [0, 0, 0]) for first, _ in self.history]

    def core_reset(self, lost_events=0):
        # The last lost_events events were still held at the vertex port, so
        # they never completed. Their words are lost and the APB copy of the
        # counters keeps the value of the last completed event.
        if lost_events:
            first, status = self.history[-lost_events]
            del self.output[first:]
            self.status = status
        self.history = []
        self.active = decode_registers(self.transfer)
        self.counters = [0, 0, 0]

    # EVENTS

    def run_event(self, a_words, b_words, lockstep=True):
        tracks, dropped = number_tracks(a_words, b_words)
        result = process_event(self.active, tracks)
        result.dropped = dropped

        # Free order leaves the numbering open. The result still holds when
        # nothing is dropped and no seed has more than 64 compatible tracks,
        # because every compatible track is then accepted.
        if not lockstep:
            crowded = [it for it in result.iterations if len(it.compatible) > ACCEPT_MAX]
            if dropped or crowded:
                raise OrderDependent("free-order event depends on track order")

        self.history.append((len(self.output), list(self.status)))

        # EVENTS wraps, and DROPPED and SPLIT hold at all ones until a core reset.
        self.counters[0] = (self.counters[0] + 1) & COUNT_MAX
        self.counters[1] = min(self.counters[1] + dropped, COUNT_MAX)
        self.counters[2] = min(self.counters[2] + result.split, COUNT_MAX)
        self.status = list(self.counters)
        self.output.extend(result.words)
        return result


# STIMULUS FILES

def event_setting(config):
    """Payload of an event record: the fields that decide which tracks vote, and where."""
    return config.z_shift << 16 | config.d0_max


def parse_records(text):
    records = []
    for line in text.splitlines():
        line = line.split("//")[0].strip()
        if line:
            value = int(line, 16)
            records.append((value >> 76, value >> 64 & 0xFFF, value & ((1 << 64) - 1)))
    return records


def read_records(path):
    with open(path) as handle:
        return parse_records(handle.read())


def replay(records):
    """Runs stimulus records through a fresh model and returns its vertex words."""
    block = VertexFinder()
    a_words, b_words = [], []
    drop_next_event = False
    reset_setting = 0

    for kind, arg, payload in records:
        if kind == 0:
            break
        elif kind == 1:
            a_words.append(payload)
        elif kind == 2:
            b_words.append(payload)
        elif kind == 3:
            setting = reset_setting if drop_next_event else event_setting(block.active)
            if payload != setting:
                raise ValueError(f"event record: setting 0x{payload:x}, model 0x{setting:x}")
            if drop_next_event:
                drop_next_event = False
            else:
                block.run_event(a_words, b_words, lockstep=bool(arg & 1))
            a_words, b_words = [], []
        elif kind == 4:
            expected = bool(payload >> 36 & 1)
            refused = block.apb_write(arg, payload & 0xFFFFFFFF, payload >> 32 & 0xF)
            if refused != expected:
                raise ValueError(f"write of 0x{arg:03x}: model refused {refused}, record {expected}")
        elif kind == 5:
            block.apb_write(REG_COMMIT, 1)
        elif kind == 7:
            expected = (payload & 0xFFFFFFFF, bool(payload >> 32 & 1))
            actual = block.apb_read(arg)
            if actual != expected:
                raise ValueError(f"read of 0x{arg:03x}: model {actual}, record {expected}")
        elif kind == 8:
            reset_setting = event_setting(block.active)
            block.core_reset(payload >> 32 & 0xFF)
            drop_next_event = True
        elif kind == 9:
            block.apb_reset()
            if payload >> 16 & 1:
                block.apb_write(arg, payload >> 32 & 0xFFFFFFFF)
        elif kind not in (6, 10, 11, 12):
            raise ValueError(f"unknown record kind {kind}")
    else:
        raise ValueError("stimulus has no end record")
    return block.output


def main(arguments):
    if len(arguments) != 1:
        sys.exit("usage: vertex_model.py NAME.stim.hex")
    for last, word in replay(read_records(arguments[0])):
        print(f"{last << 64 | word:017x}")


if __name__ == "__main__":
    main(sys.argv[1:])
