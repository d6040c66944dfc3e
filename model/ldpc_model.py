from dataclasses import dataclass, field

import numpy as np

# SIZES
UNIT_SIZE = 512
WORDS = 32
LANES = 16
PHASES = 8
DELAYS = 3
TYPE_A, TYPE_B = 0, 1
CHAIN_LENGTH = 8
FLUSH_UNITS = 24
TERMINATION_UNITS = 2
CONFIG_WORDS = 51

DEFAULT_SHIFTS = np.array([
    [[394, 430, 41, 265, 497, 414, 310, 488],
     [366, 223, 142, 288, 143, 97, 256, 150],
     [317, 101, 75, 338, 483, 103, 362, 444]],
    [[323, 209, 488, 453, 266, 63, 14, 95],
     [408, 1, 505, 341, 249, 333, 64, 195],
     [227, 244, 145, 458, 93, 82, 327, 501]],
], dtype=np.int64)

VARIABLES = np.arange(UNIT_SIZE)


# CONFIGURATION

@dataclass
class Configuration:
    shifts: np.ndarray = field(default_factory=lambda: DEFAULT_SHIFTS.copy())  # s[v][d][p]
    offset: int = 1
    llr_scale: int = 4
    frame_len: int = 64

    def broadcast_words(self):
        """Data of broadcast addresses 0 to 50."""
        return [int(s) for s in self.shifts.reshape(-1)] + [self.offset, self.llr_scale, self.frame_len]

    @classmethod
    def from_broadcast_words(cls, words):
        if len(words) != CONFIG_WORDS:
            raise ValueError(f"configuration needs {CONFIG_WORDS} words, got {len(words)}")
        shifts = np.array(words[:48], dtype=np.int64).reshape(2, DELAYS, PHASES)
        return cls(shifts, words[48], words[49], words[50])

    def check(self):
        if np.any(self.shifts < 0) or np.any(self.shifts >= UNIT_SIZE):
            raise ValueError("shift out of range 0 to 511")
        if not 0 <= self.offset <= 7 or not 0 <= self.llr_scale <= 15 or not TERMINATION_UNITS + 1 <= self.frame_len <= 4095:
            raise ValueError("OFFSET, LLR_SCALE or FRAME_LEN out of range")


def row_positions(config, phase):
    """Variable index (j + s[v][d][p]) mod 512 of every check j, per edge class, shape (2, 3, 512)."""
    return (VARIABLES + config.shifts[:, :, phase, None]) % UNIT_SIZE


# CODE

def encode_frame(information, config):
    """Systematic encoder from a zero state; information (L, 512) bits, returns code bits (L, 2, 512)."""
    length = len(information)
    code = np.zeros((length + 2, 2, UNIT_SIZE), dtype=np.uint8)   # units -2 and -1 first

    for t in range(length):
        unit = t + 2
        positions = row_positions(config, t % PHASES)
        code[unit, TYPE_A] = information[t]
        parity = np.zeros(UNIT_SIZE, dtype=np.uint8)
        for v in (TYPE_A, TYPE_B):
            for d in range(DELAYS):
                if (v, d) != (TYPE_B, 0):
                    parity ^= code[unit - d, v, positions[v, d]]
        code[unit, TYPE_B, positions[TYPE_B, 0]] = parity

    return code[2:]


def syndrome(bits, config):
    """Syndrome of rows 0 to L-1 of a frame, shape (L, 512); units before 0 count as 0."""
    length = len(bits)
    padded = np.concatenate([np.zeros((2, 2, UNIT_SIZE), dtype=np.uint8), bits.astype(np.uint8)])
    rows = np.zeros((length, UNIT_SIZE), dtype=np.uint8)
    for t in range(length):
        positions = row_positions(config, t % PHASES)
        for v in (TYPE_A, TYPE_B):
            for d in range(DELAYS):
                rows[t] ^= padded[t + 2 - d, v, positions[v, d]]
    return rows


def four_cycles(shifts):
    """Pairs of edge classes that close a 4-cycle between rows t and t + delta, as a list of tuples."""
    found = []
    for delta in (1, 2):
        for phase in range(PHASES):
            later = (phase + delta) % PHASES
            seen = {}
            for v in (TYPE_A, TYPE_B):
                for d in range(DELAYS - delta):
                    # variable of unit w reached by row w + d at phase and by row w + d + delta at later
                    difference = int(shifts[v, d + delta, later] - shifts[v, d, phase]) % UNIT_SIZE
                    if difference in seen:
                        found.append((delta, phase, seen[difference], (v, d)))
                    seen.setdefault(difference, (v, d))
    return found


# CHANNEL

SAMPLE_STEPS = 10   # 6-bit LLR steps per unit of received amplitude


def noise_sigma(ebn0_db, rate=0.5):
    return np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0)))


def bpsk_awgn(bits, ebn0_db, rng):
    """Received samples of BPSK (bit 0 sent as +1) over AWGN."""
    return 1.0 - 2.0 * bits + noise_sigma(ebn0_db) * rng.standard_normal(bits.shape)


def quantize_llr(received):
    """6-bit channel LLR, round(10 y) saturated to -32 to +31."""
    return np.clip(np.floor(received * SAMPLE_STEPS + 0.5), -32, 31).astype(np.int64)


# ARITHMETIC

def sat7(x):
    return np.clip(x, -7, 7)


def entry_quantize(llr, llr_scale):
    """ch = sat7((x * LLR_SCALE + 4) >>> 3)."""
    return sat7((np.asarray(llr, dtype=np.int64) * llr_scale + 4) >> 3)


def check_node(q, offset):
    """Offset min-sum over the six inputs q[k], k in order (A,0) (A,1) (A,2) (B,0) (B,1) (B,2)."""
    magnitude = np.abs(q)
    index = np.argmin(magnitude, axis=0)
    first = index[None] == np.arange(len(q))[:, None]
    min1 = magnitude.min(axis=0)
    min2 = np.where(first, np.iinfo(np.int64).max, magnitude).min(axis=0)

    out_magnitude = np.maximum(np.where(first, min2, min1) - offset, 0)
    negative = q < 0
    others_odd = np.logical_xor.reduce(negative, axis=0) ^ negative
    return np.where(others_odd & (out_magnitude != 0), -out_magnitude, out_magnitude)


def variable_node(ch, r):
    """q_d = sat7(ch + r0 + r1 + r2 - r_d); r has the delay on axis 0."""
    total = ch + r.sum(axis=0)
    return sat7(total - r)


def hard_decision(ch, q):
    """bit = (q0 + q1 + q2 - ch) < 0; q has the delay on axis 0."""
    return ((q.sum(axis=0) - ch) < 0).astype(np.uint8)


# UNIT STREAM

@dataclass
class Unit:
    ch: np.ndarray        # (2, 512)
    q: np.ndarray         # (3, 2, 512), q[d][v]
    sof: bool = False
    config: Configuration = None   # configuration of the frame that starts here


def closing_unit():
    zero = np.zeros((2, UNIT_SIZE), dtype=np.int64)
    return Unit(zero, np.zeros((DELAYS, 2, UNIT_SIZE), dtype=np.int64))


def zero_unit():
    ch = np.full((2, UNIT_SIZE), 7, dtype=np.int64)
    return Unit(ch, np.stack([ch] * DELAYS))


def entry_unit(ch, sof, config):
    """Unit as processor 0 receives it, q0 = q1 = q2 = ch."""
    return Unit(ch, np.stack([ch] * DELAYS), sof, config if sof else None)


@dataclass
class Frame:
    llr: np.ndarray       # (L, 2, 512) 6-bit channel LLRs
    config: Configuration
    streamed: int = None  # units streamed in full, L unless the frame is cut

    def channel_values(self):
        if len(self.llr) != self.config.frame_len:
            raise ValueError("frame length differs from FRAME_LEN")
        ch = entry_quantize(self.llr, self.config.llr_scale)
        if self.streamed is not None:
            ch[self.streamed:] = 0
        ch[-TERMINATION_UNITS:, TYPE_A] = 7     # termination units carry known zeros
        return ch


def entry_stream(frames, pause_after=()):
    """Units sent to processor 0: X Z Z ahead of every frame, X and flush units after a pause."""
    stream = []
    for number, frame in enumerate(frames):
        stream += [closing_unit(), zero_unit(), zero_unit()]
        for t, ch in enumerate(frame.channel_values()):
            stream.append(entry_unit(ch, t == 0, frame.config))
        last = number == len(frames) - 1
        if last or number in pause_after:
            stream.append(closing_unit())
            stream += [zero_unit() for _ in range(FLUSH_UNITS - 1)]
    return stream


# PROCESSOR

@dataclass
class StoredUnit:
    ch: np.ndarray
    edge: np.ndarray      # (2, 3, 512), edge[v][d]
    unit: Unit


class Processor:
    """One decoding iteration on a window of four units.

    With ignore_rows_before_frame=False the variable update keeps the messages of rows before a
    frame's row 0. Only the model's test uses that, to show that the rule matters.
    """

    def __init__(self, ignore_rows_before_frame=True):
        self.ignore_rows_before_frame = ignore_rows_before_frame
        self.window = {}
        self.received = 0
        self.config = Configuration()   # working copy after reset
        self.frame_start = 0

    def period(self, unit):
        """Period in which unit u + 1 arrives; returns unit u - 2 or None."""
        u = self.received - 1
        self.store_unit(unit)
        if u >= 0:
            self.update_check_row(u)
        if u - 2 >= 0:
            return self.update_variables(u - 2)
        return None

    def store_unit(self, unit):
        if self.received == 0 and (np.any(unit.ch != 0) or np.any(unit.q != 0)):
            raise ValueError("a processor must receive a closing unit first after reset")
        edge = np.ascontiguousarray(np.swapaxes(unit.q, 0, 1)).copy()
        self.window[self.received] = StoredUnit(unit.ch.copy(), edge, unit)
        self.received += 1

    def update_check_row(self, row):
        if self.window[row].unit.sof:
            self.config = self.window[row].unit.config
            self.frame_start = row
        phase = (row - self.frame_start) % PHASES
        positions = row_positions(self.config, phase)

        # gather q in check order
        q = np.zeros((2, DELAYS, UNIT_SIZE), dtype=np.int64)
        for v in (TYPE_A, TYPE_B):
            for d in range(DELAYS):
                # Rows 0 and 1 after reset reach units that were never received. They read 0 here, and the
                # closing unit that every processor gets first makes them silent in the hardware too.
                if row - d >= 0:
                    q[v, d] = self.window[row - d].edge[v, d, positions[v, d]]

        r = check_node(q.reshape(2 * DELAYS, UNIT_SIZE), self.config.offset).reshape(2, DELAYS, UNIT_SIZE)

        # write back in place
        for v in (TYPE_A, TYPE_B):
            for d in range(DELAYS):
                if row - d >= 0:
                    self.window[row - d].edge[v, d, positions[v, d]] = r[v, d]

    def update_variables(self, index):
        stored = self.window.pop(index)
        r = np.swapaxes(stored.edge, 0, 1).copy()

        # The two units before a frame's first unit take the messages of rows before its row 0 as 0. More than
        # two zero units can precede a frame, and they make those rows active.
        if self.ignore_rows_before_frame:
            if self.window[index + 2].unit.sof:
                r[0] = r[1] = 0
            if self.window[index + 1].unit.sof:
                r[0] = 0

        q = variable_node(stored.ch, r)
        unit = stored.unit
        return Unit(stored.ch, q, unit.sof, unit.config)


def run_processor(stream, ignore_rows_before_frame=True):
    processor = Processor(ignore_rows_before_frame)
    out = []
    for unit in stream:
        handed = processor.period(unit)
        if handed is not None:
            out.append(handed)
    return out


def run_chain(stream, processors=CHAIN_LENGTH, ignore_rows_before_frame=True):
    """Output of the last of a chain of processors; also returns every processor's input."""
    inputs = []
    for _ in range(processors):
        inputs.append(stream)
        stream = run_processor(stream, ignore_rows_before_frame)
    return stream, inputs


# EXIT

@dataclass
class FrameResult:
    bits: np.ndarray      # (L, 2, 512) hard decisions
    payload: np.ndarray   # (L - 2, 32) 16-bit words
    unsat: int


def payload_words(bits_a):
    """32 words of 16 type A bits, bit i of word w is variable 16w + i."""
    weights = 1 << np.arange(LANES)
    return (bits_a.reshape(WORDS, LANES).astype(np.int64) * weights).sum(axis=1)


def unsatisfied_checks(bits, config):
    return int(syndrome(bits, config).sum())


def exit_frames(stream):
    """Frames found by sof and FRAME_LEN in the last processor's output."""
    results = []
    position = 0
    while position < len(stream):
        unit = stream[position]
        if not unit.sof:
            position += 1
            continue
        config = unit.config
        body = stream[position:position + config.frame_len]
        if len(body) < config.frame_len:
            raise ValueError("frame not complete at the exit")
        bits = np.stack([hard_decision(u.ch, u.q) for u in body])
        payload = np.stack([payload_words(b[TYPE_A]) for b in bits[:-TERMINATION_UNITS]])
        results.append(FrameResult(bits, payload, unsatisfied_checks(bits, config)))
        position += config.frame_len
    return results


def decode_frames(frames, pause_after=()):
    """Entry, eight processors and exit."""
    out, _ = run_chain(entry_stream(frames, pause_after))
    results = exit_frames(out)
    if len(results) != len(frames):
        raise ValueError(f"{len(frames)} frames sent, {len(results)} found at the exit")
    return results


# FRAME SOURCE

def random_frame(rng, config, ebn0_db, streamed=None):
    """FRAME_LEN units of random information bits, encoded and sent over the channel; returns the frame and its code bits."""
    information = rng.integers(0, 2, size=(config.frame_len, UNIT_SIZE), dtype=np.uint8)
    information[-TERMINATION_UNITS:] = 0
    code = encode_frame(information, config)
    llr = quantize_llr(bpsk_awgn(code, ebn0_db, rng))
    return Frame(llr, config, streamed), code
