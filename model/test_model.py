import cmath
import math
import random
import unittest
from fractions import Fraction

if __package__:
    from . import dre_model as model
else:
    import dre_model as model


CARRIER_RATIO = round(12.32 * 2**24)
SAMPLE_RATE = 127.875e6
VERBOSE = False


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def lagrange_table():
    """120 times the power coefficients of the Lagrange basis on -2..3."""
    nodes = range(-2, 4)
    table = [[0] * 6 for _ in range(6)]
    for i, node in enumerate(nodes):
        polynomial = [Fraction(1)]
        for other in nodes:
            if other == node:
                continue
            scale = Fraction(1, node - other)

            # multiply by (x - other) * scale
            shifted = [Fraction(0)] + polynomial
            for j, coefficient in enumerate(polynomial):
                shifted[j] -= other * coefficient
            polynomial = [coefficient * scale for coefficient in shifted]
        for j, coefficient in enumerate(polynomial):
            table[j][i] = coefficient * 120
    return table


def exact_interpolation(window, mu):
    """120 * 2^8 times the Lagrange polynomial through window at mu / 2^16."""
    position = Fraction(mu, 1 << 16)
    total = Fraction(0)
    for i, value in enumerate(window):
        term = Fraction(value)
        for j in range(6):
            if j != i:
                term *= (position - (j - 2)) / Fraction(i - j)
        total += term
    return total * 120 * 256


# checks, raising AssertionError

def check_atan_table(table):
    for i, angle in enumerate(table):
        expect(angle == round(math.atan(2.0**-i) / (2 * math.pi) * 2**20), f"ATAN[{i}]")


def check_coefficient_table(table):
    expect([list(row) for row in table] == lagrange_table(), "subfilter table")


def check_farrow_polynomial(farrow):
    generator = random.Random(1)
    for trial in range(3000):
        window_i = [generator.randint(-8, 7) for _ in range(6)]
        window_q = [generator.randint(-8, 7) for _ in range(6)]
        mu = (0, 1, 0x8000, 0xFFFF)[trial] if trial < 4 else generator.randrange(1 << 16)
        results = farrow(window_i, window_q, mu)

        # five floors, each within one
        for window, result in zip((window_i, window_q), results):
            exact = exact_interpolation(window, mu)
            expect(exact - 5 < result <= exact, f"farrow {window} mu {mu}: {result} vs {float(exact)}")


def check_read_point(samples):
    """Ramp stream I = n - 8, Q = 7 - n: yI / 30720 follows t - 8."""
    for sample in samples:
        expect(sample.valid, f"sample {sample.index} {sample.status}")
        position = Fraction(sample.m * 2**16 + sample.mu, 2**16)
        expected_i = (position - 8) * 30720
        expected_q = (7 - position) * 30720
        expect(expected_i - 5 < sample.yI <= expected_i, f"yI at {sample.index}")
        expect(expected_q - 5 < sample.yQ <= expected_q, f"yQ at {sample.index}")
        expect(abs(Fraction(sample.t, 2**32) - position) < Fraction(1, 2**16), "mu from t")


def check_cordic(cordic):
    for p in range(1 << 16):
        c, s = cordic(p)
        expect(abs(math.hypot(c, s) - 16384) < 8, f"magnitude at p {p}")
        error = math.atan2(s, c) - 2 * math.pi * p / 2**16
        error = (error + math.pi) % (2 * math.pi) - math.pi
        expect(abs(error) < 1e-3, f"angle at p {p}: {error}")


def check_rotation(rotate):
    """A quarter turn of exp(-j 2 pi p / 2^16) takes 1 to -j."""
    c, s = model.cordic(1 << 14)
    expect(rotate(8 * 30720, 0, c, s, 34953)[1] == -2048, "quarter turn of I")
    expect(rotate(0, 8 * 30720, c, s, 34953)[0] == 2047, "quarter turn of Q")
    expect(rotate(4 * 30720, -2 * 30720, 16384, 0, model.GAIN_RESET) == (1024, -512), "identity")
    expect(rotate(-8 * 30720, 8 * 30720, 16384, 0, 65535) == (-2048, 2047), "saturation")


def wrap_samples():
    """Delay through 2^20 at half a sample per sample, ratio 12.32."""
    start = ((1 << 20) - 8) << 32
    epoch = model.Epoch(0, delay=start, rate=1 << 47)
    return model.render([0] * 64, [epoch], 40, ref=(1 << 20) - 1, ratio=CARRIER_RATIO)


def check_phase_continuity(samples, ratio):
    increment = (((1 << 31) * ratio) >> 40) & 0xFFFF
    wrapped = False
    for previous, sample in zip(samples, samples[1:]):
        step = (sample.p - previous.p) % (1 << 16)
        expect(abs(step - increment) <= 1, f"phase step {step} vs {increment} at {sample.index}")
        wrapped |= sample.d < previous.d
        if wrapped:
            expect(sample.e == sample.d + (1 << 52), f"extended delay at {sample.index}")
    expect(wrapped, "delay did not wrap")


def carrier_samples(count=20000):
    """Constant input, delay growing at 2^-20 sample per sample."""
    epoch = model.Epoch(0, delay=100 << 32, rate=1 << 28)
    stream = [model.pack_sample(7, 0)] * (count + 16)
    return model.render(stream, [epoch], count, ref=100, ratio=CARRIER_RATIO)


def check_carrier(samples, ratio):
    """Against an independently delayed carrier exp(-j 2 pi ratio d)."""
    ratio_cycles = ratio / 2**24
    angles = []
    for index, sample in enumerate(samples):
        expect(sample.valid, f"sample {index} {sample.status}")
        delay = 100 + index * 2.0**-20
        expected = cmath.exp(-2j * math.pi * ratio_cycles * delay)
        output = complex(sample.I, sample.Q)
        expect(abs(abs(output) - 1792) < 4, f"amplitude at {index}")
        expect(abs(cmath.phase(output / expected)) < 3e-3, f"carrier phase at {index}")
        angles.append(cmath.phase(output))

    # frequency from unwrapped phase
    turned = sum((b - a + math.pi) % (2 * math.pi) - math.pi for a, b in zip(angles, angles[1:]))
    frequency = turned / (len(angles) - 1) / (2 * math.pi) * SAMPLE_RATE
    target = -ratio_cycles * SAMPLE_RATE / 2**20
    expect(target < 0, "target sign")
    expect(abs(frequency / target - 1) < 5e-3, f"carrier frequency {frequency} vs {target}")


def check_rate_saturation(integrator_class):
    integrator = integrator_class()
    expect(integrator.load(rate=(1 << 48) - 1) == 0, "largest rate clamped")
    expect(integrator.R == model.RMAX, "largest rate value")
    expect(integrator.load(rate=1 << 48) == 1, "rate above RMAX not counted")
    expect(integrator.R == model.RMAX, "rate above RMAX not clamped")
    expect(integrator.load(rate=(1 << 52) - (1 << 48)) == 1, "rate below -RMAX not counted")
    expect(integrator.R == -model.RMAX, "rate below -RMAX not clamped")
    expect(integrator.load(rate=-((1 << 48) - 1)) == 0, "most negative rate clamped")

    # stepping into the bound
    integrator = integrator_class()
    integrator.load(delay=0, rate=(1 << 48) - 2, accel=(1 << 15) + 1)
    counts = [integrator.step() for _ in range(4)]
    expect(counts == [0, 1, 1, 1], f"step saturations {counts}")
    expect(integrator.R == model.RMAX, "rate at the bound")
    expect(integrator.load(accel=0) == 1, "epoch edge step not counted")
    expect(integrator.step() == 0, "rate at the bound without acceleration")

    # in a rendered band
    epochs = [model.Epoch(0, delay=0, rate=(1 << 48) - 1, accel=-1)]
    samples = model.render([0] * 16, epochs, 4, ref=0, integrator=integrator_class())
    expect([sample.saturation for sample in samples] == [0, 0, 0, 0], "decreasing rate counted")
    epochs = [model.Epoch(0, delay=0, rate=(1 << 48) - 1, accel=1)]
    samples = model.render([0] * 16, epochs, 4, ref=0, integrator=integrator_class())
    expect([sample.saturation for sample in samples] == [0, 1, 1, 1], "render saturations")


def check_trajectory_error(tracker_class):
    one = model.ONE
    reference = 5000
    for offset, error in ((2048 * one - 1, 0), (2048 * one, 1),
                          (-2048 * one + 1, 0), (-2048 * one, 1)):
        tracker = tracker_class()
        result = tracker.first_epoch(reference * one - offset, reference)
        expect(result == error, f"first epoch offset {offset / one}")
        expect(tracker.running == (not error), "session after first epoch")

    # first epoch across the delay wrap
    tracker = tracker_class()
    expect(tracker.first_epoch(((1 << 20) - 5) << 32, 0) == 0, "wrapped first epoch")
    expect(tracker.t == 7 * one and tracker.m == 7, "wrapped read point")

    # steps
    for delta, error in ((2048 * one - 1, 0), (2048 * one, 1),
                         (-2048 * one + 1, 0), (-2048 * one, 1)):
        tracker = tracker_class()
        tracker.first_epoch(10000 * one, 10000)
        expect(tracker.step(10000 * one + delta) == error, f"step of {delta / one}")
        if not error:
            expect(tracker.t == 3 * one - delta, "read point after step")

    # restart at the next epoch
    stream = list(range(256)) * 40
    epochs = [model.Epoch(0, delay=100 << 32), model.Epoch(10, delay=(100 + 2048) << 32),
              model.Epoch(20, delay=200 << 32, ref=200)]
    samples = model.render(stream, epochs, 30, ref=100, integrator=model.Integrator())
    statuses = [sample.status for sample in samples]
    expect(statuses[:10] == ["valid"] * 10, "before the error")
    expect(statuses[10] == "traj_error" and samples[10].traj_error == 1, "error sample")
    expect(statuses[11:20] == ["no_session"] * 9, "after the error")
    expect(samples[20].first and samples[20].t == 2 * one, "restart")
    expect(samples[25].window == tuple(stream[5:11]), "stream restarted")


def paused_samples(band_class, written=40, ahead=6400, back_to=15):
    """A reader at one sample a clock runs more than a buffer past a stream
    that stopped at `written` words, then steps back until the oldest word of
    its window is `back_to`."""
    one = model.ONE
    reference = 3000
    band = band_class([model.pack_sample(3, -2)] * (4 * written + 8), ref=reference, written=written)
    delays = [reference * one] * (4 * written + ahead)

    # back in steps of under 2048 samples, one a clock
    place = 1 + len(delays)
    delay = reference
    while place > 4 * back_to + 2:
        step = min(2000, place - (4 * back_to + 2))
        delay += step + 1
        delays.append(delay * one)
        place -= step
    delays.extend([delay * one] * 120)
    return [band.clock(model.Epoch(0) if index == 0 else None, value) for index, value in enumerate(delays)]


def check_paused_tail(samples, written=40, back_to=15):
    tails = [sample.tail for sample in samples]
    expect(max(tails) == written, f"published tail reaches {max(tails)}, written count {written}")
    far = [sample for sample in samples if sample.newest_word >= written + 1536]
    expect(far and all(sample.status == "unwritten" and sample.underflow for sample in far),
           "a reader a buffer past the written count is not an underflow")

    # back behind the stopped tail
    back = [sample for sample in samples if sample.index > len(samples) - 200]
    for sample in back:
        if sample.oldest_word < written - model.GUARD_WORDS:
            wanted = "underflow"
        elif sample.newest_word >= written:
            wanted = "unwritten"
        else:
            wanted = "valid"
        expect(sample.status == wanted, f"sample {sample.index}, words {sample.oldest_word} to "
                                        f"{sample.newest_word}, tail {sample.tail}: {sample.status}, not {wanted}")
    expect(min(sample.oldest_word for sample in back) == back_to, "the reader did not step back far enough")
    expect(any(sample.valid for sample in back), "no valid sample after the step back")


def ring_packet(write, address, data, node=1, reserved=0):
    return [(write << 15) | (reserved << 12) | (node << 8) | address, data]


def check_ring(node):
    ratio_low = 0x11 + 8 * 2
    ratio_high = 0x12 + 8 * 2

    # LO staged, HI commits
    node.process(ring_packet(1, ratio_low, 0x5678))
    expect(node.ratio[2] == 0, "ratio committed by LO")
    expect(node.process(ring_packet(0, ratio_low, 0))[1] == 0x5678, "LO read back")
    expect(node.process(ring_packet(0, ratio_high, 0))[1] == 0, "HI before commit")
    node.process(ring_packet(1, ratio_high, 0x1234))
    expect(node.ratio[2] == 0x12345678, "ratio commit")
    node.process(ring_packet(1, ratio_low, 0x9999))
    expect(node.ratio[2] == 0x12345678, "ratio after second LO")
    expect(node.process(ring_packet(0, ratio_low, 0))[1] == 0x9999, "LO uncommitted read")

    # REF
    node.process(ring_packet(1, 0x01, 0xABCD))
    expect(node.ref == 0, "REF committed by LO")
    node.process(ring_packet(1, 0x02, 0xFFF7))
    expect(node.ref == 0x7ABCD, "REF commit")
    expect(node.process(ring_packet(0, 0x02, 0))[1] == 0x7, "REF_HI read")

    # read-only and reset values
    expect(node.process(ring_packet(0, 0x00, 0x1111)) == [0x0100, 0xDE20 + model.NUM_BANDS], "IDENT")
    node.process(ring_packet(1, 0x00, 0x1111))
    expect(node.read(0x00) == 0xDE20 + model.NUM_BANDS, "IDENT written")
    expect(node.read(0x13 + 8 * (model.NUM_BANDS - 1)) == 34953, "GAIN reset")
    node.set_counts(1, underflow=3, saturation=0x10004, traj_error=5)
    expect([node.read(0x14 + 8 + offset) for offset in range(3)] == [3, 0xFFFF, 5], "counts")
    node.process(ring_packet(1, 0x15 + 8, 9))
    expect(node.read(0x15 + 8) == 0xFFFF, "count written")
    for address in (0x03, 0x0F, 0x17, 0x10 + 8 * model.NUM_BANDS, 0xFF):
        expect(node.process(ring_packet(0, address, 0xAAAA))[1] == 0, f"unmapped {address:#x}")

    # other nodes, reserved bits, gaps
    packet = ring_packet(0, 0x00, 0x4321, node=2)
    expect(node.process(packet) == packet, "other node")
    packet = ring_packet(1, 0x10, 0xFFFF, reserved=5)
    expect(node.process(packet) == packet and node.enable[0] == 1, "reserved bits")
    expect(node.cycle(1, 0x0110 + 8) == (1, 0x0110 + 8), "command word")
    expect(node.cycle(0, 0x1234) == (0, 0), "gap")
    expect(node.cycle(1, 0xEEEE) == (1, 0), "read after a gap")


def epochs_of(strobe_class, levels, release=0):
    """Edges that are epochs, for the strobe level at each edge and a decoder released at edge `release`."""
    strobe = strobe_class()
    return [edge for edge, level in enumerate(levels) if strobe.edge(level, edge >= release)]


def check_epoch_strobe(strobe_class):
    expect(epochs_of(strobe_class, [0, 1, 0, 0]) == [1], "single edge")
    expect(epochs_of(strobe_class, [0, 1, 1, 0, 0]) == [1], "held for two edges")
    expect(epochs_of(strobe_class, [0] + [1] * 9 + [0]) == [1], "held for nine edges")
    expect(epochs_of(strobe_class, [0, 1, 0, 1, 1, 0, 1]) == [1, 3, 6], "low for one edge between")

    # decoder released at edge 3
    expect(epochs_of(strobe_class, [0, 1, 1, 1, 1, 0, 1], 3) == [6], "rising before the release")
    expect(epochs_of(strobe_class, [0, 0, 0, 1, 1, 0], 3) == [3], "rising at the release")
    expect(epochs_of(strobe_class, [1, 1, 1, 1, 1, 1, 0, 1], 3) == [7], "held through the reset")


def check_gray(gray, gray_inverse):
    codes = [gray(value) for value in range(3072)]
    expect(len(set(codes)) == 3072 and max(codes) < 4096, "distinct 12-bit codes")
    for value in range(3072):
        changed = codes[value] ^ codes[(value + 1) % 3072]
        expect(changed and changed & (changed - 1) == 0, f"one bit from {value}")
        try:
            inverse = gray_inverse(codes[value])
        except ValueError:
            inverse = None
        expect(inverse == value, f"inverse of {value}")
    expect(gray(3072 + 7) == codes[7], "modulo 3072")


def check_unpacking(unpack_sample, unpack_word):
    expect(unpack_sample(0x8F) == (-8, -1), "negative sample")
    expect(unpack_sample(0x70) == (7, 0), "I in the high nibble")
    expect(unpack_sample(0x07) == (0, 7), "Q in the low nibble")
    expect(unpack_word(0x04030201) == [1, 2, 3, 4], "sample 0 in bits 7:0")


def check_crossings(clocks, steps=400):
    """The written count's and the tail's crossing times from edge timing, over the phases of clk_mem against
    clk_smp, with the synchroniser resolving at its first or second edge."""
    smp, mem = clocks.smp, clocks.mem
    seen = set()
    lags = set()
    for step in range(steps):
        for late in (0, 1):
            # a word taken at a clk_mem edge inside clk_smp cycle 0 is published two clk_mem edges later
            taken = smp * (step + 0.5) / steps
            published = taken + 2 * mem
            captured = math.floor(published / smp) + 1 + late
            seen.add(captured + 2)

            # the tail moves at clk_smp edge 0, its published copy one edge later, and clk_mem samples it
            sampled = mem * (step + 0.5) / steps
            while sampled <= smp:
                sampled += mem
            ready = sampled + (late + 3) * mem
            lags.add(math.ceil(ready / smp))
    expect((min(seen), max(seen)) == clocks.word_seen(),
           f"word seen at edges {min(seen)} to {max(seen)}, given as {clocks.word_seen()}")
    expect(max(lags) == clocks.tail_seen(), f"tail seen after {max(lags)} cycles, given as {clocks.tail_seen()}")


class ModelChecks(unittest.TestCase):

    def assertCheckFails(self, check, *arguments):
        with self.assertRaises(AssertionError) as caught:
            check(*arguments)
        if VERBOSE:
            print(f"\n  {check.__name__} failed as meant: {caught.exception}")

    def test_atan_table(self):
        check_atan_table(model.ATAN)
        wrong = list(model.ATAN)
        wrong[7] += 1
        self.assertCheckFails(check_atan_table, wrong)

    def test_coefficient_table(self):
        check_coefficient_table(model.COEFFICIENTS)
        wrong = [list(row) for row in model.COEFFICIENTS]
        wrong[3][2] = -wrong[3][2]
        self.assertCheckFails(check_coefficient_table, wrong)

    def test_farrow_polynomial(self):
        check_farrow_polynomial(model.farrow)
        wrong = [list(row) for row in model.COEFFICIENTS]
        wrong[3][2] = -wrong[3][2]
        self.assertCheckFails(check_farrow_polynomial,
                              lambda i, q, mu: model.farrow(i, q, mu, wrong))

    def test_read_point(self):
        ramp = [model.pack_sample(n - 8, 7 - n) for n in range(16)]
        epoch = model.Epoch(0, delay=40 << 32, rate=((1 << 48) * 99) // 100)
        samples = model.render(ramp, [epoch], 900, ref=40)
        check_read_point(samples)
        shifted = [model.pack_sample(n - 7, 7 - n) for n in range(16)]
        self.assertCheckFails(check_read_point, model.render(shifted, [epoch], 900, ref=40))

    def test_cordic(self):
        check_cordic(model.cordic)
        wrong = list(model.ATAN)
        wrong[2] = -wrong[2]
        self.assertCheckFails(check_cordic, lambda p: model.cordic(p, wrong))

    def test_rotation(self):
        check_rotation(model.rotate)
        conjugate = lambda y_i, y_q, c, s, gain: model.rotate(y_i, y_q, c, -s, gain)
        self.assertCheckFails(check_rotation, conjugate)

    def test_phase_continuity(self):
        samples = wrap_samples()
        check_phase_continuity(samples, CARRIER_RATIO)

        # phase from the wrapping delay instead
        for sample in samples:
            sample.p = model.phase(sample.d, CARRIER_RATIO)
        self.assertCheckFails(check_phase_continuity, samples, CARRIER_RATIO)

    def test_carrier_sign(self):
        samples = carrier_samples()
        check_carrier(samples, CARRIER_RATIO)
        for sample in samples:
            sample.Q = -sample.Q
        self.assertCheckFails(check_carrier, samples, CARRIER_RATIO)

    def test_rate_saturation(self):
        check_rate_saturation(model.Integrator)

        class Unbounded(model.Integrator):
            rate_limit = 1 << 70

        self.assertCheckFails(check_rate_saturation, Unbounded)

    def test_trajectory_error(self):
        check_trajectory_error(model.Tracker)

        class Lenient(model.Tracker):
            error_limit = 2049 * model.ONE

        self.assertCheckFails(check_trajectory_error, Lenient)

    def test_tail_stops_at_written_count(self):
        check_paused_tail(paused_samples(model.Band))

        class IdealTail(model.Band):
            def publish_tail(self, oldest_word):
                self.tail = model.next_tail(self.tail, oldest_word)

        self.assertCheckFails(check_paused_tail, paused_samples(IdealTail))

    def test_ring(self):
        check_ring(model.RingNode())
        self.assertCheckFails(check_ring, model.RingNode(node=2))

        class EagerCommit(model.RingNode):
            def write(self, address, data):
                super().write(address, data)
                if address == 0x11 + 8 * 2:
                    self.ratio[2] = (self.ratio_high[2] << 16) | data

        self.assertCheckFails(check_ring, EagerCommit())

    def test_ring_reset(self):
        node = model.RingNode(num_bands=3)
        node.process(ring_packet(1, 0x13, 7) + ring_packet(0, 0x00, 0))
        self.assertEqual(node.gain[0], 7)
        self.assertEqual(node.process(ring_packet(0, 0x00, 0))[1], 0xDE23)
        node.transfer(0x0113)
        node.reset()
        self.assertEqual(node.process(ring_packet(0, 0x13, 0))[1], 34953)

    def test_epoch_strobe(self):
        check_epoch_strobe(model.EpochStrobe)

        class Level(model.EpochStrobe):
            def edge(self, level, released=True):
                return bool(level and released)

        self.assertCheckFails(check_epoch_strobe, Level)

        class ResetPrevious(model.EpochStrobe):
            def edge(self, level, released=True):
                if not released:
                    self.previous = False
                    return False
                return super().edge(level)

        self.assertCheckFails(check_epoch_strobe, ResetPrevious)

    def test_gray(self):
        check_gray(model.gray, model.gray_inverse)
        plain = lambda value: (value % 3072) ^ ((value % 3072) >> 1)
        plain_inverse = {plain(value): value for value in range(3072)}.get
        self.assertCheckFails(check_gray, plain, plain_inverse)
        with self.assertRaises(ValueError):
            model.gray_inverse(0)

    def test_unpacking(self):
        check_unpacking(model.unpack_sample, model.unpack_word)
        swapped = lambda byte: model.unpack_sample(((byte & 15) << 4) | (byte >> 4))
        self.assertCheckFails(check_unpacking, swapped, model.unpack_word)
        self.assertEqual(model.words_to_stream(model.stream_to_words([1, 2, 3, 4, 5])),
                         [1, 2, 3, 4, 5, 0, 0, 0])

    def test_crossings(self):
        for period in (model.SMP_PERIOD, 6.982, 6.516):
            check_crossings(model.Clocks(period))

        class ReleaseRatio(model.Clocks):
            def word_seen(self):
                return 5, 7

            def tail_seen(self):
                return 8

        self.assertCheckFails(check_crossings, ReleaseRatio(6.982))

    def test_epoch_keeps_unstaged_fields_integrating(self):
        integrator = model.Integrator()
        integrator.load(delay=5 << 32, rate=1 << 40, accel=1 << 10)
        delay = integrator.D
        integrator.load(rate=0)
        self.assertEqual(integrator.D, delay + ((1 << 40) << 16))
        self.assertEqual(integrator.A, 1 << 10)
        integrator.load(delay=9 << 32)
        self.assertEqual(integrator.R, 1 << 10)
        self.assertEqual(integrator.delay(), 9 << 32)

    def test_trajectory_stage(self):
        stage = model.TrajectoryStage()
        stage.accept(model.trajectory_word(2, "rate", -3))
        stage.accept(model.trajectory_word(2, "rate", 4))
        stage.accept(model.trajectory_word(6, "delay", 1))
        stage.accept((3 << 59) | 5)
        loads = stage.epoch()
        self.assertEqual(loads[2], {"rate": 4})
        self.assertEqual(loads[0], {})
        self.assertEqual(stage.epoch()[2], {})

    def test_ratio_applies_from_its_epoch(self):
        epochs = [model.Epoch(0, delay=50 << 32, rate=1 << 40),
                  model.Epoch(6, ratio=1 << 24, gain=1000)]
        samples = model.render([0x70] * 64, epochs, 10, ref=50, ratio=3 << 23)
        self.assertEqual([sample.ratio for sample in samples], [3 << 23] * 6 + [1 << 24] * 4)
        self.assertEqual(samples[6].p, model.phase(samples[6].e, 1 << 24))
        self.assertEqual(samples[5].gain, model.GAIN_RESET)
        self.assertEqual(samples[6].gain, 1000)

    def test_window_before_start_and_tail(self):
        epoch = model.Epoch(0, delay=1000 << 32)
        samples = model.render([0x11] * 2000, [epoch], 1000, ref=995)
        self.assertEqual(samples[0].m, -3)
        self.assertEqual([sample.status for sample in samples[:6]], ["before_start"] * 5 + ["valid"])

        # far before the start: not counted, whatever the tail gives
        epoch = model.Epoch(0, delay=1200 << 32)
        samples = model.render([0x11] * 2000, [epoch], 200, ref=1000)
        self.assertEqual(samples[0].status, "before_start")
        self.assertEqual(samples[0].tail_lag, 50)
        self.assertEqual(sum(sample.underflow for sample in samples), 0)

        # a jump back behind the tail
        epochs = [model.Epoch(0, delay=100 << 32), model.Epoch(400, delay=(100 + 101) << 32)]
        samples = model.render([0x11] * 2000, epochs, 410, ref=100)
        self.assertEqual(samples[400].tail_lag, 25)
        self.assertEqual(samples[400].underflow, 1)
        self.assertEqual(samples[401].tail_lag, 24)
        self.assertTrue(samples[401].valid)


if __name__ == "__main__":
    unittest.main()
