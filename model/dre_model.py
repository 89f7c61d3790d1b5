import math
from dataclasses import dataclass


# build parameter
NUM_BANDS = 3

# trajectory fields
FIELD_BITS = 52
FIELD_MASK = (1 << FIELD_BITS) - 1
FIELD_NAMES = ("delay", "rate", "accel")

# integrator
FRACTION_BITS = 32
ONE = 1 << FRACTION_BITS
INTEGRATOR_MODULUS = 1 << 84
RMAX = (1 << 64) - (1 << 16)

# delay and read point
DELAY_MODULUS = 1 << 52
EXTENDED_MODULUS = 1 << 56
ERROR_SAMPLES = 2048
GUARD_WORDS = 24

# interpolator
COEFFICIENTS = (
    (0, 0, 120, 0, 0, 0),
    (6, -60, -40, 120, -30, 4),
    (-5, 80, -150, 80, -5, 0),
    (-5, -5, 50, -70, 35, -5),
    (5, -20, 30, -20, 5, 0),
    (-1, 5, -10, 10, -5, 1),
)

# carrier rotation
ATAN = (131072, 77376, 40884, 20753, 10417, 5213, 2607,
        1304, 652, 326, 163, 81, 41, 20)
CORDIC_X0 = 9949
GAIN_RESET = 34953
OUTPUT_MAX = 2047
OUTPUT_MIN = -2048

# register ring
NODE = 1
IDENT_BASE = 0xDE00
REVISION_LEVEL = 2      # IDENT bits [7:4], 2 from revision C
ADDRESS_IDENT = 0x00
ADDRESS_REF_LO = 0x01
ADDRESS_REF_HI = 0x02
BAND_BASE = 0x10
BAND_STRIDE = 8
OFFSET_CTRL = 0
OFFSET_RATIO_LO = 1
OFFSET_RATIO_HI = 2
OFFSET_GAIN = 3
OFFSET_UNDERFLOW = 4
OFFSET_SATURATION = 5
OFFSET_TRAJ_ERROR = 6
COUNT_NAMES = ("underflow", "saturation", "traj_error")
COUNT_MAX = 0xFFFF

# word count crossing
GRAY_STATES = 3072
GRAY_OFFSET = 512

# port latency, epoch strobe to sample 0
LATENCY = 22

# clock periods of the 127.875 MHz grade (ns)
SMP_PERIOD = 7.820
MEM_PERIOD = 10.0
RING_PERIOD = 40.0

# session and constant timing
WRITER_REST = 24         # clk_mem cycles a writer rests after a session before it arms
SESSION_END = 12         # own-clock cycles until pb_ready or dac_valid is low after a session ends
CLEAR_CYCLES = 6         # own-clock cycles until a ring reset has cleared the constants' copies
CONSTANT_LAND_NS = 2000  # a constant written this long before an epoch applies at it
COPY_AGE_NS = 2000       # the count copy that the ring reads is never older


@dataclass(frozen=True)
class Clocks:
    """Clock periods in ns, and the times that the crossings take at them.
    Each bound allows a two-flop synchroniser to resolve one edge late and
    the receiving clock any phase."""

    smp: float = SMP_PERIOD
    mem: float = MEM_PERIOD
    ring: float = RING_PERIOD

    def cycles(self, nanoseconds):
        """Whole clk_smp cycles that cover a time."""
        return math.ceil(round(nanoseconds / self.smp, 6))

    def cycles_within(self, nanoseconds):
        """Whole clk_smp cycles that fit in a time."""
        return math.floor(round(nanoseconds / self.smp, 6))

    def word_seen(self):
        """(first, last) clk_smp edge at which the reader's written count
        holds a word, counted from the last clk_smp edge before the clk_mem
        edge that takes it. The writer publishes the count two clk_mem edges
        after that edge, and two synchroniser edges and the reader's count
        register follow."""
        published = self.cycles_within(2 * self.mem)
        return published + 3, published + 5

    def tail_seen(self):
        """clk_smp cycles from a move of the reader's tail until pb_ready
        follows it: the published tail register, two synchroniser edges, the
        writer's tail register and pb_ready."""
        return self.cycles(self.smp + 5 * self.mem)

    def transfer_start(self, period):
        """ns from the clk_ring edge at which the node takes a constant to the
        request that carries it, when the transfer before it has just left
        for a domain of the given period: its acknowledge returns through
        two clk_ring flops and the request leaves at the next clk_ring edge."""
        return 4 * period + 4 * self.ring

    def enable_smp(self):
        """clk_smp cycles from the clk_ring edge at which the node takes a
        CTRL data word to the band's enable register in clk_smp."""
        return self.cycles(self.transfer_start(self.smp) + 5 * self.smp)

    def disable_mem(self):
        """ns from the clk_ring edge at which the node takes a CTRL data word
        that clears the enable to pb_ready low: the copy in clk_mem, the
        writer's enable register, its session state and pb_ready."""
        return self.transfer_start(self.mem) + 6 * self.mem

    def session_start(self):
        """clk_smp cycles from a session's end on both sides, or the enable's
        arrival, to the new session running in clk_smp: the writer's rest,
        then the arm, request and answer, each through two flops."""
        return self.cycles((WRITER_REST + 6) * self.mem + 10 * self.smp)

    def copy_age(self):
        """ns by which the ring's count copy can lag the counts: a refresh
        waits for the acknowledge of the last one, and its snapshot then
        crosses to clk_ring."""
        return 8 * self.ring + 5 * self.smp


def signed(value, bits):
    """Two's complement of the low `bits` bits of value."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap_delay(difference):
    """A 20.32 difference as a signed number modulo 2^20 samples."""
    return signed(difference, 52)


def clamp(value, limit=RMAX):
    """(clamped value, 1 if the clamp changed it else 0)."""
    if value > limit:
        return limit, 1
    if value < -limit:
        return -limit, 1
    return value, 0


class Integrator:
    """Delay D (20.64 mod 2^84), rate R (64 fraction bits), acceleration A."""

    rate_limit = RMAX

    def __init__(self, D=0, R=0, A=0):
        self.D = D % INTEGRATOR_MODULUS
        self.R = R
        self.A = A

    def load(self, delay=None, rate=None, accel=None):
        """One epoch edge. Fields given are raw 52-bit trajectory values
        (rate and accel may also be negative ints); fields left None keep
        integrating at this edge. Returns saturations at this edge (0 or 1)."""

        # all from pre-edge values
        if delay is None:
            next_delay = (self.D + self.R) % INTEGRATOR_MODULUS
        else:
            next_delay = (delay & FIELD_MASK) << 32
        if rate is None:
            next_rate, saturations = clamp(self.R + self.A, self.rate_limit)
        else:
            next_rate, saturations = clamp(signed(rate, FIELD_BITS) << 16, self.rate_limit)
        next_accel = self.A if accel is None else signed(accel, FIELD_BITS)

        self.D, self.R, self.A = next_delay, next_rate, next_accel
        return saturations

    def step(self):
        """One ordinary edge. Returns saturations at this edge (0 or 1)."""
        return self.load()

    def delay(self):
        """d = floor(D / 2^32), 52 bits (20.32)."""
        return self.D >> 32

    def copy(self):
        return type(self)(self.D, self.R, self.A)


class Tracker:
    """Read point t and extended delay e of one band's session."""

    error_limit = ERROR_SAMPLES * ONE

    def __init__(self):
        self.end()

    def end(self):
        self.running = False
        self.t = None
        self.e = None
        self.d = None
        self.delta = None

    def first_epoch(self, d0, ref):
        """Start at t(0) = 2 + REF - d(0). Returns 1 on a trajectory error
        (the session ends, nothing else changes), else 0."""
        d0 &= DELAY_MODULUS - 1

        # REF - d(0), signed modulo 2^20
        offset = wrap_delay(((ref & 0xFFFFF) << FRACTION_BITS) - d0)
        if abs(offset) >= self.error_limit:
            self.end()
            return 1

        self.t = 2 * ONE + offset
        self.e = d0
        self.d = d0
        self.delta = None
        self.running = True
        return 0

    def step(self, d):
        """One later sample with delay d(k). Returns 1 on a trajectory
        error (the session ends), else 0."""
        if not self.running:
            raise RuntimeError("tracker step without a first epoch")
        d &= DELAY_MODULUS - 1

        delta = wrap_delay(d - self.d)
        if abs(delta) >= self.error_limit:
            self.end()
            return 1

        self.t += ONE - delta
        self.e = (self.e + delta) % EXTENDED_MODULUS
        self.d = d
        self.delta = delta
        return 0

    @property
    def m(self):
        return self.t >> FRACTION_BITS

    @property
    def mu(self):
        return (self.t >> (FRACTION_BITS - 16)) & 0xFFFF


def next_tail(tail, oldest_word, written=None):
    """The published tail after one sample: a word toward the window's oldest
    word, but never beyond the written count seen (None: no bound)."""
    if oldest_word > tail and (written is None or tail < written):
        return tail + 1
    return tail


def interpolate(window, mu, coefficients=COEFFICIENTS):
    """Farrow output y for one component; window is x[0..5] = samples m-2..m+3."""
    values = [sum(c * x for c, x in zip(row, window)) for row in coefficients]

    # Horner, floor products
    horner = values[5] << 8
    for j in range(4, -1, -1):
        horner = (values[j] << 8) + ((horner * mu) >> 16)
    return horner


def farrow(window_i, window_q, mu, coefficients=COEFFICIENTS):
    """(yI, yQ), each 120 * 2^8 times the interpolated sample."""
    return (interpolate(window_i, mu, coefficients),
            interpolate(window_q, mu, coefficients))


def phase(e, ratio):
    """p = bits [55:40] of e * RATIO (e 24.32, RATIO 8.24, both as integers)."""
    product = (e % EXTENDED_MODULUS) * (ratio & 0xFFFFFFFF)
    return (product >> 40) & 0xFFFF


def cordic(p, atan=ATAN):
    """(c, s), about 2^14 * (cos, sin) of 2 pi p / 2^16."""
    quadrant = (p >> 14) & 3
    z = (p & 0x3FFF) << 4
    x, y = CORDIC_X0, 0

    # rotation mode
    for i, angle in enumerate(atan):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle

    # quadrant unfold
    if quadrant == 0:
        return x, y
    if quadrant == 1:
        return -y, x
    if quadrant == 2:
        return -x, -y
    return y, -x


def saturate12(value):
    return max(OUTPUT_MIN, min(OUTPUT_MAX, value))


def rotate(y_i, y_q, c, s, gain):
    """(I, Q), 12-bit signed: y * (c - j s) scaled by GAIN."""
    w_i = (y_i * c + y_q * s) >> 14
    w_q = (y_q * c - y_i * s) >> 14
    return (saturate12((w_i * gain + (1 << 21)) >> 22),
            saturate12((w_q * gain + (1 << 21)) >> 22))


def unpack_sample(byte):
    """Sample byte {I[3:0], Q[3:0]} -> (I, Q), 4-bit signed."""
    return signed(byte >> 4, 4), signed(byte, 4)


def pack_sample(i, q):
    return ((i & 0xF) << 4) | (q & 0xF)


def unpack_word(word):
    """Playback word -> four sample bytes, sample 0 from bits [7:0]."""
    return [(word >> (8 * index)) & 0xFF for index in range(4)]


def pack_word(samples):
    word = 0
    for index, byte in enumerate(samples):
        word |= (byte & 0xFF) << (8 * index)
    return word


def words_to_stream(words):
    return [byte for word in words for byte in unpack_word(word)]


def stream_to_words(stream):
    """Pads a partial last word with zero samples."""
    padded = list(stream) + [0] * (-len(stream) % 4)
    return [pack_word(padded[index:index + 4])
            for index in range(0, len(padded), 4)]


def pack_output(i, q):
    """dac_data of one band, {I[11:0], Q[11:0]}."""
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def unpack_output(data):
    return signed(data >> 12, 12), signed(data, 12)


def gray(value):
    """Cyclic Gray code of a word count modulo 3072 (12 bits)."""
    binary = value % GRAY_STATES + GRAY_OFFSET
    return binary ^ (binary >> 1)


def gray_inverse(code):
    """Word count 0..3071 of a cyclic Gray code; ValueError if not a code."""
    binary = 0
    while code:
        binary ^= code
        code >>= 1
    value = binary - GRAY_OFFSET
    if not 0 <= value < GRAY_STATES:
        raise ValueError("not a code of the cyclic Gray code")
    return value


def trajectory_word(band, field_name, value):
    """64-bit trajectory word; field_name is 'delay', 'rate' or 'accel'."""
    return ((band & 7) << 61) | (FIELD_NAMES.index(field_name) << 59) | (value & FIELD_MASK)


class EpochStrobe:
    """traj_epoch as the decoder takes it from release 2.1: an epoch is an edge
    at which the strobe is high and was low at the edge before. The level is
    sampled at every edge, in reset too."""

    def __init__(self):
        self.previous = False

    def edge(self, level, released=True):
        """One clk_smp edge; True at an epoch."""
        epoch = released and level and not self.previous
        self.previous = bool(level)
        return bool(epoch)


class TrajectoryStage:
    """Staging of trajectory words. At an edge carrying both a word and an
    epoch, call epoch() before accept(): the word belongs to the next epoch."""

    def __init__(self, num_bands=NUM_BANDS):
        self.num_bands = num_bands
        self.staged = [{} for _ in range(num_bands)]

    def accept(self, word):
        band = (word >> 61) & 7
        field_number = (word >> 59) & 3
        if band >= self.num_bands or field_number == 3:
            return
        self.staged[band][FIELD_NAMES[field_number]] = word & FIELD_MASK

    def epoch(self):
        """Per band, a dict of the staged fields (keys delay/rate/accel),
        ready for Integrator.load(**fields) or Epoch(sample, **fields)."""
        loads = self.staged
        self.staged = [{} for _ in range(self.num_bands)]
        return loads


@dataclass
class Epoch:
    """An epoch at output sample `sample`: that sample takes the loaded values.
    delay/rate/accel are the staged fields (None: not staged).
    ref/ratio/gain are constants applying from this epoch (None: unchanged)."""

    sample: int
    delay: int = None
    rate: int = None
    accel: int = None
    ref: int = None
    ratio: int = None
    gain: int = None

    def fields(self):
        return {name: getattr(self, name) for name in FIELD_NAMES
                if getattr(self, name) is not None}


@dataclass
class Sample:
    """One output sample of one band.

    status: 'no_session'  no first epoch in this session (not counted)
            'traj_error'  trajectory error at this sample; the session ends
            'before_start' m - 2 < 0 (not counted, whatever the tail gives)
            'underflow'   oldest window word more than 24 words behind the
                          published tail (counted)
            'unwritten'   newest window word not below the written count
                          seen (counted)
            'beyond_stream' window needs samples the given stream lacks
            'valid'
    """

    index: int
    d: int
    epoch: bool = False
    first: bool = False
    status: str = "no_session"
    delta: int = None
    t: int = None
    m: int = None
    mu: int = None
    e: int = None
    p: int = None
    c: int = None
    s: int = None
    ref: int = None
    ratio: int = None
    gain: int = None
    window: tuple = None
    yI: int = None
    yQ: int = None
    I: int = None
    Q: int = None
    saturation: int = 0
    traj_error: int = 0
    underflow: int = 0
    oldest_word: int = None
    newest_word: int = None
    written: int = None
    tail: int = None
    tail_lag: int = None

    @property
    def valid(self):
        return self.status == "valid"

    @property
    def dac(self):
        """(dac_valid, dac_data) expected at the port."""
        if not self.valid:
            return 0, 0
        return 1, pack_output(self.I, self.Q)


class Band:
    """One band, one call of clock() per output sample (clk_smp edge).
    written is the written count that the reader has seen, set by the caller
    before each clock(); None means every word the window needs is written."""

    def __init__(self, stream, ref=0, ratio=0, gain=GAIN_RESET, integrator=None, written=None):
        self.stream = list(stream)
        self.written = written
        self.integrator = integrator if integrator is not None else Integrator()
        self.tracker = Tracker()
        self.ref = ref
        self.ratio = ratio
        self.gain = gain
        self.index = 0
        self.tail = 0

    def end_session(self):
        """Disable, reset or peer end: the next epoch is a first epoch and
        the stream restarts at sample 0."""
        self.tracker.end()
        self.tail = 0

    def publish_tail(self, oldest_word):
        self.tail = next_tail(self.tail, oldest_word, self.written)

    def clock(self, epoch=None, delay=None):
        """Advance one sample. epoch: an Epoch (its sample index is not
        checked) or None. delay: d(k) to use instead of the integrator."""
        sample = Sample(index=self.index, d=0, epoch=epoch is not None)
        self.index += 1

        # integrator edge
        if delay is None:
            if epoch is not None:
                sample.saturation = self.integrator.load(**epoch.fields())
            else:
                sample.saturation = self.integrator.step()
            sample.d = self.integrator.delay()
        else:
            if epoch is not None and epoch.fields():
                raise ValueError("trajectory fields given with an explicit delay")
            sample.d = delay & (DELAY_MODULUS - 1)

        # constants at epochs
        if epoch is not None:
            for name in ("ref", "ratio", "gain"):
                if getattr(epoch, name) is not None:
                    setattr(self, name, getattr(epoch, name))
        sample.ref, sample.ratio, sample.gain = self.ref, self.ratio, self.gain

        # read point
        if self.tracker.running:
            sample.traj_error = self.tracker.step(sample.d)
        elif epoch is not None:
            sample.first = True
            self.tail = 0
            sample.traj_error = self.tracker.first_epoch(sample.d, self.ref)
        else:
            return sample
        if sample.traj_error:
            sample.status = "traj_error"
            self.tail = 0
            return sample

        tracker = self.tracker
        sample.delta = tracker.delta
        sample.t, sample.m, sample.mu, sample.e = tracker.t, tracker.m, tracker.mu, tracker.e

        # carrier
        sample.p = phase(sample.e, self.ratio)
        sample.c, sample.s = cordic(sample.p)

        # window words, published tail
        sample.oldest_word = (sample.m - 2) // 4
        sample.newest_word = (sample.m + 3) // 4
        sample.written = self.written
        self.publish_tail(sample.oldest_word)
        sample.tail = self.tail
        sample.tail_lag = self.tail - sample.oldest_word

        # datapath
        first_sample = sample.m - 2
        if 0 <= first_sample and first_sample + 6 <= len(self.stream):
            sample.window = tuple(self.stream[first_sample:first_sample + 6])
            pairs = [unpack_sample(byte) for byte in sample.window]
            sample.yI, sample.yQ = farrow([pair[0] for pair in pairs],
                                          [pair[1] for pair in pairs], sample.mu)
            sample.I, sample.Q = rotate(sample.yI, sample.yQ, sample.c, sample.s, self.gain)

        # validity
        if first_sample < 0:
            sample.status = "before_start"
        elif sample.tail_lag > GUARD_WORDS:
            sample.status = "underflow"
            sample.underflow = 1
        elif self.written is not None and sample.newest_word >= self.written:
            sample.status = "unwritten"
            sample.underflow = 1
        elif sample.window is None:
            sample.status = "beyond_stream"
        else:
            sample.status = "valid"
        return sample


def render(stream, epochs=(), length=None, *, delays=None, ref=0, ratio=0,
           gain=GAIN_RESET, integrator=None):
    """Samples 0 .. length-1 of one band.

    epochs: Epochs by output sample index; the first one is the session's
    first epoch (samples before it are 'no_session'). With delays (d(k) for
    each k, 52-bit 20.32) the integrator is bypassed, epochs carry constants
    only, and sample 0 is the first epoch when no epoch is given.
    ref/ratio/gain apply until an epoch changes them.
    integrator: state before the edge of sample 0 (default all zero); it is
    advanced in place."""
    schedule = {}
    for epoch in epochs:
        if epoch.sample in schedule:
            raise ValueError(f"two epochs at sample {epoch.sample}")
        schedule[epoch.sample] = epoch
    if delays is not None:
        if length is None:
            length = len(delays)
        if not schedule:
            schedule[0] = Epoch(0)
    if length is None:
        raise ValueError("length is needed without delays")

    band = Band(stream, ref, ratio, gain, integrator)
    return [band.clock(schedule.get(index),
                       None if delays is None else delays[index])
            for index in range(length)]


class RingNode:
    """Register node of the ring, acted on word by word."""

    def __init__(self, num_bands=NUM_BANDS, node=NODE):
        self.num_bands = num_bands
        self.node = node
        self.reset()

    def reset(self):
        """rst_ring_n: registers to reset values, next valid word a command."""
        self.ref_low = 0
        self.ref_high = 0
        self.ref = 0
        self.enable = [0] * self.num_bands
        self.ratio_low = [0] * self.num_bands
        self.ratio_high = [0] * self.num_bands
        self.ratio = [0] * self.num_bands
        self.gain = [GAIN_RESET] * self.num_bands
        self.counts = [dict.fromkeys(COUNT_NAMES, 0) for _ in range(self.num_bands)]
        self.command = None
        self.sends = 0

    def set_counts(self, band, underflow=None, saturation=None, traj_error=None):
        """The clk_ring copy of a band's statistics counts."""
        for name, value in zip(COUNT_NAMES, (underflow, saturation, traj_error)):
            if value is not None:
                self.counts[band][name] = min(value, COUNT_MAX)

    def constants(self):
        """The committed set, as sent to the other domains."""
        return {"ref": self.ref, "enable": list(self.enable),
                "ratio": list(self.ratio), "gain": list(self.gain)}

    def _locate(self, address):
        if address < BAND_BASE:
            return None, address
        band, offset = divmod(address - BAND_BASE, BAND_STRIDE)
        if band >= self.num_bands or offset > OFFSET_TRAJ_ERROR:
            return None, None
        return band, offset

    def read(self, address):
        band, offset = self._locate(address & 0xFF)
        if band is None:
            return {ADDRESS_IDENT: IDENT_BASE + 16 * REVISION_LEVEL + self.num_bands,
                    ADDRESS_REF_LO: self.ref_low,
                    ADDRESS_REF_HI: self.ref_high}.get(offset, 0)
        if offset == OFFSET_CTRL:
            return self.enable[band]
        if offset == OFFSET_RATIO_LO:
            return self.ratio_low[band]
        if offset == OFFSET_RATIO_HI:
            return self.ratio_high[band]
        if offset == OFFSET_GAIN:
            return self.gain[band]
        return self.counts[band][COUNT_NAMES[offset - OFFSET_UNDERFLOW]]

    def write(self, address, data):
        data &= 0xFFFF
        band, offset = self._locate(address & 0xFF)

        # shared registers
        if band is None:
            if offset == ADDRESS_REF_LO:
                self.ref_low = data
            elif offset == ADDRESS_REF_HI:
                self.ref_high = data & 0xF
                self.ref = (self.ref_high << 16) | self.ref_low
                self.sends += 1
            return

        # band registers
        if offset == OFFSET_CTRL:
            self.enable[band] = data & 1
        elif offset == OFFSET_RATIO_LO:
            self.ratio_low[band] = data
            return
        elif offset == OFFSET_RATIO_HI:
            self.ratio_high[band] = data
            self.ratio[band] = (data << 16) | self.ratio_low[band]
        elif offset == OFFSET_GAIN:
            self.gain[band] = data
        else:
            return
        self.sends += 1

    def transfer(self, word):
        """One valid word in, the word passed on out."""
        word &= 0xFFFF
        if self.command is None:
            self.command = word
            return word

        command, self.command = self.command, None
        if (command >> 8) & 0xF != self.node:
            return word
        if command >> 15:
            self.write(command & 0xFF, word)
            return word
        return self.read(command & 0xFF)

    def process(self, words):
        """Valid words in order -> the words leaving the node."""
        return [self.transfer(word) for word in words]

    def cycle(self, valid, data):
        """One clk_ring edge: (ring_out_valid, ring_out_data) after it.
        Data of an invalid cycle is reported as 0 (don't care at the port)."""
        if not valid:
            return 0, 0
        return 1, self.transfer(data)
