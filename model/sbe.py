import random
from dataclasses import dataclass, field

import numpy as np

SPINS = 512
PARTITIONS = 4
LOCAL_SPINS = 128
GROUP = 16
ROW_GROUPS = 8
COLUMN_GROUPS = 32
COUPLING_SRAMS = 8
SRAM_WORDS = 256
BEATS = 2048
PUMP_ENTRIES = 256
BANKS = 4
LOW_BANK = 3
SLOTS = 3

ONE = 16384
BEST_RESET = (1 << 19) - 1
MASK32 = 0xFFFFFFFF

INITIAL = "initial"
NORMAL = "normal"
RESTORE = "restore"

# partition revisions, of which only the eco one reads the wall code in CONFIG bits 15:14
BASE = "base"
ECO = "eco"

# ID register, whose bits 7:0 give the revision
ID_VALUES = {BASE: 0x5BE00001, ECO: 0x5BE00002}

REGISTER_WIDTHS = {
    "config": 16,
    "a0": 16,
    "c0": 16,
    "dt_init": 16,
    "dt_min": 16,
    "dt_max": 16,
    "grow": 8,
    "tol": 20,
    "passes": 16,
    "pshift": 5,
    "seed": 32,
}

ADDRESS_NPASS = 0x080
ADDRESS_NACC = 0x084
ADDRESS_NREJ = 0x088
ADDRESS_ELAST = 0x08C
ADDRESS_EBEST = 0x090
ADDRESS_CKDT = 0x094
ADDRESS_CKTIME = 0x098
ADDRESS_BEST = 0x0C0
ADDRESS_POS = 0x800


@dataclass
class Config:
    config: int = 0
    a0: int = 0x8000
    c0: int = 0x0400
    dt_init: int = 0x2000
    dt_min: int = 0x0100
    dt_max: int = 0x8000
    grow: int = 8
    tol: int = 0
    passes: int = 100
    pshift: int = 15
    seed: int = 1
    pump: list = field(default_factory=lambda: [0] * PUMP_ENTRIES)

    # values are kept as the registers hold them, so wider writes lose their upper bits
    def __post_init__(self):
        for name, width in REGISTER_WIDTHS.items():
            setattr(self, name, int(getattr(self, name)) & ((1 << width) - 1))
        if len(self.pump) != PUMP_ENTRIES:
            raise ValueError(f"pump table needs {PUMP_ENTRIES} entries, got {len(self.pump)}")
        self.pump = [int(value) & 0xFFFF for value in self.pump]

    @property
    def discrete(self):
        return bool(self.config & 1)

    @property
    def wall_code(self):
        return (self.config >> 14) & 3


@dataclass
class PassRecord:
    index: int
    kind: str
    final: bool
    t: int
    d: int
    h: int
    pump: int
    P: int
    Q: int
    R: int
    banks: tuple
    slots: tuple
    broadcast: np.ndarray
    x: np.ndarray
    y: np.ndarray
    f: np.ndarray
    g: np.ndarray
    positions: list
    low_bytes: list
    terms: tuple
    energy2: int
    limit: int
    accept: bool
    improved: bool

    def up_data(self, partition, group):
        first = GROUP * group
        return pack_positions(self.positions[partition][first:first + GROUP])

    # low-byte transfers come only from passes that write slot 2
    def up_low_data(self, partition, group):
        if self.low_bytes is None:
            return None
        first = GROUP * group
        return pack_positions(self.low_bytes[partition][first:first + GROUP])


@dataclass
class Result:
    npass: int
    nacc: int
    nrej: int
    elast: int
    ebest: int
    improvements: int
    ckdt: int
    cktime: int
    best_words: list
    pos_words: list
    best_negative: np.ndarray
    checkpoint_positions: np.ndarray
    trace: list


def sat16(value):
    return np.clip(value, -32768, 32767)


def centre_position(p):
    p = np.asarray(p, dtype=np.int64)
    return np.where(p >= 64, ONE, np.where(p <= -64, -ONE, p * 256 + 128))


def join_position(p, low):
    return np.asarray(p, dtype=np.int64) * 256 + (np.asarray(low, dtype=np.int64) & 0xFF)


def next_slots(slots, accept):
    checkpoint, read, write = slots
    if accept:
        return read, write, 3 - read - write
    return checkpoint, checkpoint, write


def step_spins(x, y, f, P, Q, R, wall_code=0):
    if wall_code not in (0, 1, 2, 3):
        raise ValueError(f"wall code must be 0 to 3, got {wall_code}")
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    f = np.asarray(f, dtype=np.int64)

    u = (P * x) >> 15
    v = (Q * f) >> 7
    # exact sum, then clamp: a narrower adder must saturate v first to match
    y1 = sat16(y - u + v)
    w = (R * y1) >> 15
    x1 = x + w

    # wall: code 0 zeroes the momentum, code k reflects it as -(y1 >>> k)
    outside = (x1 > ONE) | (x1 < -ONE)
    x2 = np.clip(x1, -ONE, ONE)
    rebound = -(y1 >> wall_code) if wall_code else 0
    y2 = np.where(outside, rebound, y1)
    return x2, y2, x2 >> 8


def coefficients(cfg, t, d):
    a = cfg.pump[min(t >> cfg.pshift, PUMP_ENTRIES - 1)]
    P = int(sat16(((cfg.a0 - a) * d) >> 15))
    Q = int(sat16((cfg.c0 * d) >> 15))
    R = int(sat16((cfg.a0 * d) >> 15))
    return a, P, Q, R


def xorshift32(r):
    r ^= (r << 13) & MASK32
    r ^= r >> 17
    r ^= (r << 5) & MASK32
    return r


def initial_positions(seed):
    r = (seed & MASK32) or 1
    positions = []
    for _ in range(COLUMN_GROUPS):
        r = xorshift32(r)
        for j in range(GROUP):
            bits = (r >> (2 * j)) & 3
            positions.append(bits - 4 if bits & 2 else bits)
    return np.array(positions, dtype=np.int64)


def check_problem(J):
    J = np.asarray(J, dtype=np.int64)
    if J.shape != (SPINS, SPINS):
        raise ValueError(f"coupling matrix must be {SPINS}x{SPINS}, got {J.shape}")
    if not np.isin(J, (-1, 0, 1)).all():
        raise ValueError("couplings must be -1, 0 or +1")
    return J


def random_problem(seed, density, symmetric=True, diagonal=False):
    # python's generator keeps the stream fixed across numpy releases
    rng = random.Random(seed)
    J = np.zeros((SPINS, SPINS), dtype=np.int64)
    for i in range(SPINS):
        first = i if symmetric else 0
        for j in range(first, SPINS):
            if i == j and not diagonal:
                continue
            if rng.random() < density:
                value = -1 if rng.random() < 0.5 else 1
                J[i, j] = value
                if symmetric:
                    J[j, i] = value
    return J


# coupling memory

def coupling_codes(J):
    J = check_problem(J)
    return np.where(J == 0, 0, np.where(J > 0, 2, 3)).astype(np.uint64)


def coupling_words(J):
    codes = coupling_codes(J)

    # rows split as (partition, row group, sram, row in pair), columns as (column group, column)
    codes = codes.reshape(PARTITIONS, ROW_GROUPS, COUPLING_SRAMS, 2, COLUMN_GROUPS, GROUP)
    codes = codes.transpose(0, 2, 1, 4, 3, 5)
    codes = codes.reshape(PARTITIONS, COUPLING_SRAMS, SRAM_WORDS, 2 * GROUP)

    shifts = np.arange(2 * GROUP, dtype=np.uint64) * np.uint64(2)
    words = np.bitwise_or.reduce(codes << shifts, axis=-1)
    return [[[int(word) for word in sram] for sram in partition] for partition in words]


def partition_write_data(words, partition, index):
    pair = index >> 8
    address = index & 0xFF
    low = words[partition][2 * pair][address]
    high = words[partition][2 * pair + 1][address]
    return (high << 64) | low


def stream_beats(J):
    words = coupling_words(J)
    beats = []
    for beat in range(BEATS):
        index = beat & 1023
        low_partition = 0 if beat < 1024 else 2
        low = partition_write_data(words, low_partition, index)
        high = partition_write_data(words, low_partition + 1, index)
        beats.append((high << 128) | low)
    return beats


def decode_beats(beats):
    if len(beats) != BEATS:
        raise ValueError(f"a load is {BEATS} beats, got {len(beats)}")
    J = np.zeros((SPINS, SPINS), dtype=np.int64)
    for beat, data in enumerate(beats):
        index = beat & 1023
        pair = index >> 8
        address = index & 0xFF
        row_group = address >> 5
        column_group = address & 31
        for half in range(2):
            partition = (0 if beat < 1024 else 2) + half
            for side in range(2):
                sram = 2 * pair + side
                word = (data >> (128 * half + 64 * side)) & ((1 << 64) - 1)
                for r in range(2):
                    row = LOCAL_SPINS * partition + GROUP * row_group + 2 * sram + r
                    for j in range(GROUP):
                        code = (word >> (2 * (GROUP * r + j))) & 3
                        # enable clear reads as zero whatever the sign bit holds
                        if code & 2:
                            J[row, GROUP * column_group + j] = -1 if code & 1 else 1
    return J


def pack_positions(positions):
    value = 0
    for j, p in enumerate(positions):
        value |= (int(p) & 0xFF) << (8 * j)
    return value


# engine

class Engine:
    def __init__(self, revision=BASE):
        if revision not in (BASE, ECO):
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        self.id_value = ID_VALUES[revision]
        self.couplings = np.zeros((SPINS, SPINS), dtype=np.int64)
        self.banks = np.zeros((BANKS, SPINS), dtype=np.int64)
        # slots 0 and 1 keep their low bytes here, slot 2 in the top's bank 3
        self.low = np.zeros((2, SPINS), dtype=np.int64)
        self.momentum = np.zeros((SLOTS, SPINS), dtype=np.int64)
        self.pointers = (0, 0, 0)
        self.limit = 0
        self.best_negative = np.zeros(SPINS, dtype=bool)

    def load(self, J):
        self.couplings = check_problem(J).copy()

    def low_byte(self, slot):
        return self.banks[LOW_BANK] if slot == 2 else self.low[slot]

    # bank s holds the high bytes of slot s
    def slot_state(self, slot):
        return join_position(self.banks[slot], self.low_byte(slot)), self.momentum[slot].copy()

    def state_words(self):
        words = []
        for spin in range(SPINS):
            word = (int(self.low[1][spin]) << 56) | (int(self.low[0][spin]) << 48)
            for slot in range(SLOTS):
                word |= (int(self.momentum[slot][spin]) & 0xFFFF) << (16 * slot)
            words.append(word)
        return words

    def run(self, cfg):
        J = self.couplings

        # run start
        current, following, checkpoint = 0, 1, 2
        self.banks[current] = initial_positions(cfg.seed)
        run_length = 0
        best = BEST_RESET
        improvements = 0
        npass = nacc = nrej = 0
        elast = 0

        # no step produced the initial state, so its h (and CKDT while it is the checkpoint) is 0
        t, d, h = 0, cfg.dt_init, 0
        t_checkpoint, h_checkpoint = 0, 0
        kind = INITIAL
        step_passes = 0
        trace = []
        wall_code = cfg.wall_code if self.revision == ECO else 0

        while True:
            # with passes = 0 the initial pass is already the final pass
            final = step_passes == cfg.passes
            a, P, Q, R = coefficients(cfg, t, d)
            if kind == INITIAL:
                self.pointers = (2, 0, 1)
            assert (checkpoint, current, following) == self.pointers, "bank and slot pointers disagree"
            _, read, write = self.pointers

            # fields from the broadcast
            broadcast = self.banks[current].copy()
            negative = broadcast < 0
            signs = np.where(negative, -1, 1)
            drive = np.where(negative, -64, 64) if cfg.discrete else broadcast
            f = J @ drive
            g = J @ signs

            # state read
            if kind == INITIAL:
                x = centre_position(broadcast)
                y = np.zeros(SPINS, dtype=np.int64)
            else:
                x = join_position(broadcast, self.low_byte(read))
                y = self.momentum[read].copy()

            x2, y2, p2 = step_spins(x, y, f, P, Q, R, wall_code=wall_code)

            # energy terms
            read_signs = np.where(x >= 0, 1, -1)
            terms = tuple(int(np.dot(read_signs[q * LOCAL_SPINS:(q + 1) * LOCAL_SPINS],
                                     g[q * LOCAL_SPINS:(q + 1) * LOCAL_SPINS]))
                          for q in range(PARTITIONS))
            energy2 = -sum(terms)

            # state and position writes, row group 7 included
            if kind == INITIAL:
                self.low[read] = x & 0xFF
                self.momentum[read] = y
            self.momentum[write] = y2
            low_bytes = x2 & 0xFF
            if write == 2:
                self.banks[LOW_BANK] = low_bytes
            else:
                self.low[write] = low_bytes
            self.banks[following] = p2
            npass += 1

            # decision
            limit = self.limit
            record_banks = (current, following, checkpoint)
            record_slots = self.pointers
            accept = kind != NORMAL or energy2 <= limit or h <= cfg.dt_min
            improved = False
            elast = energy2

            if accept:
                if energy2 < best:
                    best = energy2
                    self.best_negative = negative.copy()
                    improvements = (improvements + 1) & 0xFF
                    improved = True

                t_checkpoint, h_checkpoint = t, h
                # kept exact, because |2E| <= 2^18 makes a limit saturated at 2^20 - 1 compare the same
                self.limit = energy2 + cfg.tol

                grown = False
                if kind == NORMAL:
                    nacc += 1
                    run_length += 1
                    if cfg.grow != 0 and run_length == cfg.grow:
                        run_length = 0
                        grown = True
                next_d = min(2 * d, cfg.dt_max) if grown else d

                next_kind, next_t, next_h = NORMAL, min(t + d, MASK32), d
                checkpoint, current = current, following
                following = min(bank for bank in range(LOW_BANK) if bank not in (checkpoint, current))
            else:
                nrej += 1
                run_length = 0
                next_kind, next_t, next_h = RESTORE, t_checkpoint, h_checkpoint
                next_d = max(h >> 1, cfg.dt_min)
                current = checkpoint
            self.pointers = next_slots(self.pointers, accept)

            trace.append(PassRecord(
                index=npass - 1,
                kind=kind,
                final=final,
                t=t,
                d=d,
                h=h,
                pump=a,
                P=P,
                Q=Q,
                R=R,
                banks=record_banks,
                slots=record_slots,
                broadcast=broadcast,
                x=x,
                y=y,
                f=f,
                g=g,
                positions=[p2[q * LOCAL_SPINS:(q + 1) * LOCAL_SPINS].copy() for q in range(PARTITIONS)],
                low_bytes=[low_bytes[q * LOCAL_SPINS:(q + 1) * LOCAL_SPINS].copy() for q in range(PARTITIONS)]
                if write == 2 else None,
                terms=terms,
                energy2=energy2,
                limit=limit,
                accept=accept,
                improved=improved,
            ))

            if final:
                break
            kind, t, h, d = next_kind, next_t, next_h, next_d
            step_passes += 1

        checkpoint_positions = self.banks[checkpoint].copy()
        return Result(
            npass=npass,
            nacc=nacc,
            nrej=nrej,
            elast=elast,
            ebest=best,
            improvements=improvements,
            ckdt=h_checkpoint,
            cktime=t_checkpoint,
            best_words=best_words(self.best_negative),
            pos_words=pos_words(checkpoint_positions),
            best_negative=self.best_negative.copy(),
            checkpoint_positions=checkpoint_positions,
            trace=trace,
        )


def best_words(negative):
    words = []
    for w in range(SPINS // 32):
        word = 0
        for b in range(32):
            if negative[32 * w + b]:
                word |= 1 << b
        words.append(word)
    return words


def pos_words(positions):
    return [pack_positions(positions[4 * m:4 * m + 4]) for m in range(SPINS // 4)]


def run(J, cfg=None, engine=None, revision=BASE):
    engine = engine or Engine(revision)
    engine.load(J)
    return engine.run(cfg or Config())


def register_words(result):
    words = {
        ADDRESS_NPASS: result.npass & MASK32,
        ADDRESS_NACC: result.nacc & MASK32,
        ADDRESS_NREJ: result.nrej & MASK32,
        ADDRESS_ELAST: result.elast & MASK32,
        ADDRESS_EBEST: (result.ebest & 0xFFFFFF) | ((result.improvements & 0xFF) << 24),
        ADDRESS_CKDT: result.ckdt & 0xFFFF,
        ADDRESS_CKTIME: result.cktime & MASK32,
    }
    for w, word in enumerate(result.best_words):
        words[ADDRESS_BEST + 4 * w] = word
    for m, word in enumerate(result.pos_words):
        words[ADDRESS_POS + 4 * m] = word
    return words
