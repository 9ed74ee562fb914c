#!/usr/bin/env python3
# Bokaro-INA bench case generator

import argparse
import cmath
import copy
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import bokaro_model as bm  # noqa: E402

CASES = ROOT / "tests" / "cases"

OP_END = 0x0
OP_WORD = 0x1
OP_BEAT = 0x2
OP_EPOCH = 0x3
OP_WRITE = 0x4
OP_READ = 0x5
OP_MASK = 0x6
OP_WAIT = 0x7
OP_MODE = 0x8
OP_RESET = 0x9
OP_MARK = 0xA
OP_RELEASE = 0xB
OP_CHECK = 0xC
OP_FIGURE = 0xD
OP_TEXT = 0xE
OP_SAY = 0xF

READ_EXACT = 0
READ_ANY = 1
READ_VALUE_OR_ZERO = 2
READ_POLL = 3
READ_EXACT_UNLESS_ABANDONED = 4
READ_VALUE_OR_ZERO_UNLESS_ABANDONED = 5

WAIT_CYCLES = 0
WAIT_STREAM = 1
WAIT_RECORDS = 2
WAIT_RESETS = 3
WAIT_ACLK = 4

READY_ALWAYS = 0
READY_LOW_AFTER = 3

CORE = 1
AXIL = 2
BOTH = 3

# Minimum reset lengths in clk cycles
CORE_MINIMUM = 4
AXIL_MINIMUM = 8

# 41 Msym/s offered at 117.5 MHz
CYCLES_PER_SYMBOL = 117.5 / 41.0

# Eight channels of 5.12 Msym/s at 117.5 MHz, 4,096 symbols in 11,750 cycles
CYCLES_PER_OFFERED_SYMBOL = 117.5 / (8 * 5.12)

# Words waiting when a burst is offered, for a block that keeps up
# A block that keeps up has taken every earlier burst, save at most the one still loading, when the next is offered,
# as the mixed case holds it. A block that falls behind carries several bursts over and grows without bound.
CARRIED_LIMIT = bm.HEADER_WORDS + 512

REGISTERS = [bm.ID, bm.CTRL, bm.TRACK_STEP, bm.IMP_MULT, bm.STATUS, bm.BURST_COUNT, bm.DROP_COUNT,
             bm.RECORD_COUNT, bm.FIT_COUNT, bm.CHAN_VALID, bm.IRQ_STATUS, bm.IRQ_ENABLE]
COUNTERS = [bm.BURST_COUNT, bm.DROP_COUNT, bm.RECORD_COUNT, bm.FIT_COUNT, bm.CHAN_VALID]


class Script:
    """Bench operations for one case, with the model kept in step."""

    def __init__(self, name, watchdog):
        self.name = name
        self.lines = []
        self.model = bm.BokaroModel()
        self.epoch = 0
        self.words = 0
        self.records = 0
        self.floor_valid = 0
        self.fitted = 0
        self.many_runs = 0
        self.op(OP_SAY, 1 | watchdog << 4)

    def op(self, code, payload=0):
        self.lines.append(f"{payload:x}{code:x}")

    def say(self, text):
        data = text.encode("ascii")
        for start in range(0, len(data), 8):
            chunk = data[start:start + 8].ljust(8, b"\0")
            self.op(OP_TEXT, int.from_bytes(chunk, "big"))
        self.op(OP_SAY, 0)

    # Burst stream

    def send(self, words, marks=None):
        """Send (tdata, tlast) pairs, with the reset markers that marks places before given words."""
        marks = marks or {}
        for index, (tdata, tlast) in enumerate(words):
            if index in marks:
                self.op(OP_MARK, marks[index])
            self.op(OP_WORD, tdata | int(tlast) << 32)
            self.words += 1
        return self.expect_from(words)

    def expect_from(self, words):
        records = [record for tdata, tlast in words for record in self.model.push(tdata, tlast)]
        for record in records:
            self.expect(record)
        return records

    def expect(self, record):
        for beat in record:
            self.op(OP_BEAT, beat)
        self.records += 1
        self.floor_valid += record[0] >> 16 & 1
        self.fitted += record[0] >> 18 & 1
        self.many_runs += (record[2] >> 32 & 0x1FF) > 8

    def release(self, offset, count):
        self.op(OP_RELEASE, offset | count << 32)

    def timebase(self):
        self.op(OP_MODE, 3)

    # Register port

    def write(self, address, data, model=True):
        self.op(OP_WRITE, data | address << 32)
        if model:
            self.model.write(address, data)

    def read(self, address, expected=None, kind=READ_EXACT, mask=None):
        if expected is None:
            expected = self.model.read(address)
        if mask is not None:
            self.op(OP_MASK, mask)
            expected &= mask
        self.op(OP_READ, expected | address << 32 | kind << 48)

    def read_counters(self):
        for address in COUNTERS:
            self.read(address)

    def poll(self, address, mask, value):
        self.op(OP_MASK, mask)
        self.op(OP_READ, value | address << 32 | READ_POLL << 48)

    def irq(self, level=None):
        if level is None:
            level = self.model.irq
        self.op(OP_CHECK, int(level) << 4)

    def sent(self, count=None):
        self.op(OP_CHECK, 1 | (self.words if count is None else count) << 4)

    def floors_agree(self, first, second, tolerance_db):
        """Have the bench compare the fitted floors of two received records."""
        self.op(OP_CHECK, 2 | first << 4 | second << 20 | round(100 * tolerance_db) << 36)

    def threshold_multiple(self, multiple):
        self.op(OP_CHECK, 3 | multiple << 4)

    def flag(self, record, position, power):
        """Have the bench judge one sample of a received record against T = usat32((F x IMP_MULT) >> 8)."""
        self.op(OP_CHECK, 4 | record << 4 | position << 20 | power << 29)

    # Waits and modes

    def wait(self, cycles):
        self.op(OP_WAIT, WAIT_CYCLES | cycles << 4)

    def drain(self, limit=0):
        self.op(OP_WAIT, WAIT_STREAM | limit << 4)
        self.op(OP_WAIT, WAIT_RECORDS | limit << 4)

    def wait_resets(self):
        self.op(OP_WAIT, WAIT_RESETS)

    def sync(self):
        self.op(OP_WAIT, WAIT_ACLK)

    def ready(self, mode, beats=0):
        self.op(OP_MODE, 0 | mode << 4 | beats << 8)

    def response_delay(self, cycles):
        self.op(OP_MODE, 2 | cycles << 4)

    def test_mode(self, level):
        self.op(OP_MODE, 4 | int(level) << 4)

    def figure(self, which, limit=0):
        self.op(OP_FIGURE, which | limit << 4)

    # Resets

    @staticmethod
    def reset_payload(pins, length, delay=0):
        return pins | length << 8 | delay << 16

    def reset(self, pins, length, delay=0):
        """Start a reset in the background and reset the model at once."""
        self.op(OP_RESET, self.reset_payload(pins, length, delay))
        self.model_reset(pins)

    def model_reset(self, pins):
        if pins & CORE:
            self.model.reset_core()
            self.epoch += 1
            self.op(OP_EPOCH, self.epoch)
        if pins & AXIL:
            self.model.reset_axil()

    def save(self):
        self.op(OP_END)
        path = CASES / f"{self.name}.hex"
        header = "// Generated by tests/gen_cases.py from the model in model/bokaro_model.py, do not edit\n"
        path.write_text(header + "\n".join(self.lines) + "\n")
        return path


# Stimulus

class Channel:
    """Line conditions of one upstream channel."""

    def __init__(self, rng, strong=False):
        main = rng.uniform(0.8, 0.97) if not strong else 1.99
        self.taps = [cmath.rect(main, rng.uniform(-0.3, 0.3))]
        for echo in (0.25, 0.12, 0.06):
            self.taps.append(cmath.rect(rng.uniform(0.2, 1.0) * echo * (3 if strong else 1), rng.uniform(-math.pi, math.pi)))
        self.gain = cmath.rect(rng.uniform(0.9, 1.1), rng.uniform(-0.08, 0.08))
        self.noise = rng.uniform(1.0, 3.0)
        self.tone = (rng.uniform(0.0, 4.0), rng.uniform(-0.5, 0.5))
        self.coloured = rng.uniform(0.0, 0.8)
        self.impulse_rate = rng.uniform(0.0, 3.0)

    def tap_words(self):
        return [fixed(tap, 14) for tap in self.taps]


def fixed(value, fraction):
    scale = 1 << fraction
    return (clamp(round(value.real * scale), 16), clamp(round(value.imag * scale), 16))


def clamp(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def burst(rng, line, channel, modulation, length, avoid_mark=()):
    """Header and symbol words of one burst, tlast on the last symbol."""
    points = [(rng.randrange(16), rng.randrange(16)) for _ in range(length)]
    for index in avoid_mark:
        while points[index][1] == bm.HEADER_MARK:
            points[index] = (points[index][0], rng.randrange(16))
    taps = line.tap_words()
    rebuilt = bm.remodulate(taps, modulation, [bm.symbol_word(0, 0, index_i, index_q) for index_i, index_q in points])

    # Received sample: channel gain, coloured noise, ingress tone, impulses
    amplitude, frequency = line.tone
    phase = rng.uniform(-math.pi, math.pi)
    impulses = set()
    for _ in range(poisson(rng, line.impulse_rate * length / 512)):
        start = rng.randrange(length)
        impulses.update(range(start, min(length, start + rng.randint(1, 12))))
    previous = 0j
    words = []
    for n, (point, sample) in enumerate(zip(points, rebuilt)):
        white = complex(rng.gauss(0, line.noise), rng.gauss(0, line.noise))
        noise = white + line.coloured * previous
        previous = noise
        value = line.gain * complex(*sample) / 16 + noise + amplitude * cmath.exp(1j * (phase + 2 * math.pi * frequency * n))
        if n in impulses:
            value += cmath.rect(rng.uniform(100, 900), rng.uniform(-math.pi, math.pi))
        words.append(bm.symbol_word(clamp(round(value.real), 12), clamp(round(value.imag), 12), *point))

    header = [bm.header_word(channel, modulation, length)] + [bm.pack_complex(*tap) for tap in taps]
    return [(word, False) for word in header + words[:-1]] + [(words[-1], True)]


def poisson(rng, mean):
    count, level, limit = 0, 1.0, math.exp(-mean)
    while True:
        level *= rng.random()
        if level < limit:
            return count
        count += 1


def send_cut(script, words, index, pins, length):
    """Send a burst with a reset marker before word index, where the bench starts the reset.

    Up to two more words can move before the reset takes effect, so the model must give the same
    outcome for a cut at index, index + 1 and index + 2.
    """
    for tdata, tlast in words[:index]:
        assert not script.model.push(tdata, tlast)
    outcomes = []
    for shift in range(3):
        trial = copy.deepcopy(script.model)
        trial.reset_core()
        if pins & AXIL:
            trial.reset_axil()
        records = [record for tdata, tlast in words[index + shift:] for record in trial.push(tdata, tlast)]
        outcomes.append((records, [trial.read(address) for address in COUNTERS]))
    assert outcomes[0] == outcomes[1] == outcomes[2], "cut position changes the outcome"

    for position, (tdata, tlast) in enumerate(words):
        if position == index:
            script.op(OP_MARK, Script.reset_payload(pins, length))
            script.model_reset(pins)
        script.op(OP_WORD, tdata | int(tlast) << 32)
        script.words += 1
    script.expect_from(words[index:])


def workload():
    script = Script("workload", watchdog=80000)
    rng = random.Random(101)
    lines = [Channel(rng) for _ in range(8)]
    script.say("workload: 24 bursts of 512 symbols, eight channels in turn")
    for number in range(24):
        channel = number % 8
        script.send(burst(rng, lines[channel], channel, (channel + number // 8) % 4, 512))
    script.drain()
    script.figure(0)
    script.say("workload: counters")
    script.read_counters()
    script.read(bm.STATUS)
    script.read(bm.IRQ_STATUS)
    return script


def mixed():
    script = Script("mixed", watchdog=120000)
    rng = random.Random(202)
    lines = [Channel(rng) for _ in range(8)]
    script.say("mixed: 41 Msym/s offered, seven channels of 512 and one of 64 symbols")
    script.timebase()
    symbols = 0
    for round_number in range(5):
        # The short burst follows its own channel's fitting burst
        order = [((round_number + k) % 8, 512) for k in range(7)]
        order.append((order[-1][0], 64))
        for channel, length in order:
            words = burst(rng, lines[channel], channel, rng.randrange(4), length)
            script.release(round(symbols * CYCLES_PER_SYMBOL), len(words))
            script.send(words)
            symbols += length
    script.drain()
    script.figure(1, limit=bm.HEADER_WORDS + 512)
    script.say("mixed: counters")
    script.read_counters()
    return script


def paced(script, rng, lines, order):
    """Offer each (channel, length) whole from 2.8687 cycles per symbol of all earlier bursts."""
    script.timebase()
    symbols = 0
    for channel, length in order:
        words = burst(rng, lines[channel], channel, rng.randrange(4), length)
        script.release(round(symbols * CYCLES_PER_OFFERED_SYMBOL), len(words))
        script.send(words)
        symbols += length
    script.drain()
    script.figure(1, limit=CARRIED_LIMIT)
    script.read_counters()


def short_between():
    script = Script("short_between", watchdog=140000)
    rng = random.Random(909)
    lines = [Channel(rng) for _ in range(8)]
    script.say("short_between: 41 Msym/s offered, a short burst of channel 7 after each long one")

    # Seven long bursts and eight short ones in each 11,750 cycles
    period = [entry for channel in range(7) for entry in ((channel, 512), (7, 64))] + [(7, 64)]
    paced(script, rng, lines, period * 4)
    return script


def alternating():
    script = Script("alternating", watchdog=140000)
    rng = random.Random(1010)
    lines = [Channel(rng) for _ in range(8)]
    script.say("alternating: 41 Msym/s offered, a short burst behind each channel's long one")

    # One pair every 1,652 cycles
    round_order = [entry for channel in range(8) for entry in ((channel, 512), (channel, 64))]
    paced(script, rng, lines, round_order * 3)
    return script


def framing():
    script = Script("framing", watchdog=60000)
    rng = random.Random(303)
    lines = [Channel(rng) for _ in range(8)]

    def good(length=24, channel=None):
        channel = rng.randrange(8) if channel is None else channel
        return burst(rng, lines[channel], channel, rng.randrange(4), length)

    def with_header(header, length=16):
        words = good(length)
        return [(header, False)] + words[1:]

    # Each header rule
    script.say("framing: bad headers")
    script.write(bm.IRQ_ENABLE, bm.IRQ_DROP)
    script.send(good(64))
    legal = bm.header_word(3, 1, 16)
    for header in (legal & 0x0FFFFFFF | 0xA << 28, legal | 1 << 3, legal | 1 << 7, legal | 1 << 11, legal | 1 << 15,
                   legal | 1 << 26, legal | 1 << 27, bm.header_word(3, 4, 16), bm.header_word(3, 7, 16),
                   bm.header_word(3, 1, 0), bm.header_word(3, 1, 513), bm.header_word(3, 1, 1023)):
        assert not bm.header_is_legal(header)
        script.send(with_header(header))
        script.send(good())
    script.drain()
    script.read(bm.DROP_COUNT)
    script.read(bm.BURST_COUNT)
    script.read(bm.IRQ_STATUS)
    script.irq()

    # Misplaced tlast
    script.say("framing: tlast early, late and on header words")
    script.write(bm.IRQ_STATUS, 0x7)
    script.irq()
    words = good(20)
    script.send(words[:5 + 10] + [(words[15][0], True)])
    script.send(good())
    words = good(20)
    script.send(words[:5 + 10] + [(words[15][0], True)] + words[16:])
    script.send(good())
    for header_words in (1, 3, 5):
        words = good(20)
        script.send(words[:header_words - 1] + [(words[header_words - 1][0], True)])
        script.send(good())
    words = good(20)
    script.send([(tdata, False) for tdata, _ in words] + [(rng.getrandbits(32), False), (rng.getrandbits(32), True)])
    script.send(good())
    words = good(20)
    script.send([(tdata, False) for tdata, _ in words] + [(rng.getrandbits(32), True)])
    script.send(good())
    words = good(20)
    script.send([(tdata, False) for tdata, _ in words] + good(30) + good(16))
    script.send(good(64))
    script.drain()
    script.read(bm.DROP_COUNT)
    script.read(bm.BURST_COUNT)
    script.read(bm.RECORD_COUNT)
    script.read(bm.IRQ_STATUS)
    script.irq()

    # Loader enable
    script.say("framing: CTRL.ENABLE while idle and mid-burst")
    script.write(bm.CTRL, 0, model=False)
    script.read(bm.CTRL, 0)
    before = script.words
    script.send(good(32))
    script.wait(400)
    script.sent(before)
    script.write(bm.CTRL, 1)
    script.drain()
    first = good(512)
    script.send(first)
    through = script.words
    script.send(good(20))
    script.wait(150)
    script.write(bm.CTRL, 0, model=False)
    script.wait(1200)
    script.sent(through)
    script.write(bm.CTRL, 1)
    script.drain()
    script.read(bm.BURST_COUNT)

    # Core reset in mid-burst, then the rest of the burst
    script.say("framing: reset-cut burst")
    words = burst(rng, lines[2], 2, 3, 40, avoid_mark=range(17, 20))
    send_cut(script, words, bm.HEADER_WORDS + 17, CORE, CORE_MINIMUM)
    script.send(good(64))
    script.send(good())
    script.drain()
    script.read_counters()
    script.read(bm.IRQ_STATUS)
    script.irq()
    return script


def lengths():
    script = Script("lengths", watchdog=120000)
    rng = random.Random(404)
    lines = [Channel(rng) for _ in range(8)]

    def send(channel, length, modulation=None):
        modulation = rng.randrange(4) if modulation is None else modulation
        script.send(burst(rng, lines[channel], channel, modulation, length))

    script.say("lengths: 1 to 512 symbols")
    for channel, length in ((0, 1), (1, 63), (2, 64), (3, 512), (3, 512), (4, 65), (5, 95), (6, 96), (7, 127), (3, 128), (0, 2)):
        send(channel, length)
    script.drain()
    script.read_counters()

    # Refit rule on short bursts
    script.say("lengths: fits after 512 symbols folded")
    for _ in range(8):
        send(2, 64)
    for _ in range(4):
        send(6, 200)
    script.drain()
    script.read_counters()
    for word in range(18):
        script.read(bm.CHAN_STATE + 4 * (32 * 2 + word))
    for bin in range(0, 64, 7):
        script.read(bm.CHAN_POWER + 4 * (64 * 6 + bin))

    # Floor lag of four bursts
    script.say("lengths: floor lag")
    script.write(bm.IMP_MULT, 0x2000)
    for _ in range(6):
        send(5, 512)
    send(4, 512)
    send(1, 64)
    send(4, 64)
    send(4, 64)
    send(4, 64)
    send(7, 64)
    send(4, 64)
    script.drain()
    script.read_counters()

    # Extreme settings
    script.say("lengths: tracker step and threshold extremes")
    for step, multiple in ((0, 0), (15, 0xFFFF), (1, 0x100)):
        script.write(bm.TRACK_STEP, step)
        script.write(bm.IMP_MULT, multiple)
        send(5, 256)
        send(3, 512)
        script.drain()
    script.write(bm.TRACK_STEP, 6)
    script.write(bm.IMP_MULT, 0x400)

    script.say("lengths: zero spectrum, saturations and the divider clamp")
    extremes(script, rng)

    # Saturation in the remodulator and tracker
    script.say("lengths: saturating taps and samples")
    strong = Channel(rng, strong=True)
    strong.noise = 400.0
    for modulation in range(4):
        script.send(burst(rng, strong, 1, modulation, 96))
    script.drain()

    # Wide rebuilt samples, then a gain that swings between its rails
    script.say("lengths: wide rebuilt samples and gain rails")
    for modulation in range(4):
        script.send(following_burst(rng, 2, modulation, 128))
    script.drain()
    for step in (0, 1, 2):
        script.write(bm.TRACK_STEP, step)
        script.send(swinging_burst(rng, 6, 128))
        script.drain()
    script.write(bm.TRACK_STEP, 6)

    script.say("lengths: channel state read-back")
    script.read_counters()
    for channel in range(8):
        for word in (0, 1, 8, 9, 16, 17, 18, 31):
            script.read(bm.CHAN_STATE + 4 * (32 * channel + word))
    return script


def framed(channel, modulation, taps, samples, points):
    words = [bm.symbol_word(i, q, *point) for (i, q), point in zip(samples, points)]
    header = [bm.header_word(channel, modulation, len(words))] + [bm.pack_complex(*tap) for tap in taps]
    return [(word, False) for word in header + words[:-1]] + [(words[-1], True)]


def quiet_burst(rng, channel, length, alternate=False):
    """Zero taps, so the error is 16 times the received sample."""
    samples = [(n % 2, 0) if alternate else (0, 0) for n in range(length)]
    points = [(rng.randrange(16), rng.randrange(16)) for _ in range(length)]
    return framed(channel, rng.randrange(4), [(0, 0)] * 4, samples, points)


def rail_burst(rng, channel, length):
    """Every error at -32768 with the gain held at 1, since each rebuilt part lies in 0 to 1023."""
    points = [(8 + rng.randrange(8), 8 + rng.randrange(8)) for _ in range(length)]
    return framed(channel, 3, [(1500, 0), (0, 0), (0, 0), (0, 0)], [(-2048, -2048)] * length, points)


def opposed_burst(rng, channel, length):
    """Largest taps, received samples at the rail opposite to the rebuilt sample."""
    taps = [(0x7FFF, 0), (0x7FFF, 0), (0, 0), (0, 0)]
    points = [(rng.randrange(16), rng.randrange(16)) for _ in range(length)]
    rebuilt = bm.remodulate(taps, 3, [bm.symbol_word(0, 0, *point) for point in points])
    samples = [(-2048 if i > 0 else 2047, -2048 if q > 0 else 2047) for i, q in rebuilt]
    return framed(channel, 3, taps, samples, points)


def following_burst(rng, channel, modulation, length):
    """Rebuilt samples over most of their range with received samples close to them, so the error stays small."""
    taps = [fixed(cmath.rect(1.6, rng.uniform(-math.pi, math.pi)), 14)]
    taps += [fixed(cmath.rect(rng.uniform(0.0, 0.3), rng.uniform(-math.pi, math.pi)), 14) for _ in range(3)]
    points = [(rng.randrange(16), rng.randrange(16)) for _ in range(length)]
    rebuilt = bm.remodulate(taps, modulation, [bm.symbol_word(0, 0, *point) for point in points])
    samples = [(clamp(round(i / 16) + rng.randint(-4, 4), 12), clamp(round(q / 16) + rng.randint(-4, 4), 12)) for i, q in rebuilt]
    return framed(channel, modulation, taps, samples, points)


def swinging_burst(rng, channel, length):
    """Random taps and received samples, so that at a small step the gain overflows by varied amounts."""
    taps = [(rng.randrange(-0x8000, 0x8000), rng.randrange(-0x8000, 0x8000)) for _ in range(4)]
    points = [(rng.randrange(16), rng.randrange(16)) for _ in range(length)]
    samples = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(length)]
    return framed(channel, 3, taps, samples, points)


def tone_burst(rng, channel, length):
    """A pure tone as the error, which the fit predicts almost exactly."""
    samples = [(round(1500 * math.cos(0.7 * n)), round(1500 * math.sin(0.7 * n))) for n in range(length)]
    points = [(rng.randrange(16), rng.randrange(16)) for _ in range(length)]
    return framed(channel, 0, [(0, 0)] * 4, samples, points)


def extremes(script, rng):
    """Zero spectrum, every saturation of the numerics and the divider clamp, each checked in the model."""
    model = script.model
    first = model.read(bm.BURST_COUNT)
    script.send(quiet_burst(rng, 0, 512))
    assert model.channels[0].fit["floor"] == 0 and not any(map(any, model.channels[0].fit["reflections"]))
    script.send(rail_burst(rng, 1, 480))
    script.send(rail_burst(rng, 1, 480))
    assert max(model.burst_power[(first + 2) % 4]) == 0xFFFFFFFF and model.channels[1].fit["sh"] == 17
    script.send(tone_burst(rng, 2, 512))
    assert 16383 in [abs(part) for k in model.channels[2].fit["reflections"] for part in k]

    # Floor of 0 in use, every other sample flagged
    [record] = script.send(quiet_burst(rng, 0, 512, alternate=True))
    assert record[0] >> 16 & 1 and record[2] >> 32 & 0x1FF == 256
    script.send(opposed_burst(rng, 3, 256))
    script.send(opposed_burst(rng, 3, 256))
    [record] = script.send(rail_burst(rng, 1, 512))
    assert record[1] >> 32 == 0xFFFFFFFF
    script.drain()

    # Threshold past 32 bits
    script.write(bm.IMP_MULT, 0xFFFF)
    script.send(quiet_burst(rng, 4, 1))
    script.send(quiet_burst(rng, 5, 1))
    [record] = script.send(opposed_burst(rng, 3, 64))
    floor = record[2] & 0xFFFFFFFF
    assert record[0] >> 16 & 1 and floor * 0xFFFF >> 8 > 0xFFFFFFFF
    script.drain()
    script.write(bm.IMP_MULT, 0x400)


def read_region(script, base, channels, words, kind=READ_EXACT):
    for channel in channels:
        for word in range(words):
            script.read(base + 4 * (words * channel + word), kind=kind)


def read_pages(script, pages):
    for page in pages:
        for word in range(64):
            script.read(bm.BURST_POWER + 4 * (64 * page + word))


def readback():
    script = Script("readback", watchdog=150000)
    rng = random.Random(505)
    lines = [Channel(rng) for _ in range(8)]

    # Reset values and decoding
    script.say("readback: reset values and address decoding")
    for address in REGISTERS:
        script.read(address)
    for address in (0x030, 0x3FC, 0x400, 0x7FC):
        script.read(address, 0)
    script.read(bm.ID | 0x3)
    script.read(bm.TRACK_STEP | 0x1)
    script.irq(False)
    read_region(script, bm.CHAN_POWER, range(8), 64)
    read_region(script, bm.CHAN_STATE, range(8), 32)

    script.say("readback: RW registers")
    for address in (bm.CTRL, bm.TRACK_STEP, bm.IMP_MULT, bm.IRQ_ENABLE):
        for value in (0xFFFFFFFF, 0x5A5A5A5A, 0xA5A5A5A5, 0x00000000):
            script.write(address, value)
            script.read(address)
    for address in (bm.ID, bm.STATUS, bm.BURST_COUNT, bm.DROP_COUNT, bm.RECORD_COUNT, bm.FIT_COUNT, bm.CHAN_VALID, 0x030, 0x7FC):
        script.write(address, 0xFFFFFFFF)
        script.read(address)
    script.write(bm.CTRL | 0x2, 0x1)
    script.write(bm.TRACK_STEP, 6)
    script.write(bm.IMP_MULT, 0x400)
    for address in (bm.CTRL, bm.TRACK_STEP, bm.IMP_MULT, bm.IRQ_ENABLE):
        script.read(address)
    script.irq(False)

    # Fill the stores
    script.say("readback: fits on every channel, then folds without a fit")
    for channel in range(8):
        script.send(burst(rng, lines[channel], channel, channel % 4, 512))
    for channel in range(8):
        script.send(burst(rng, lines[channel], channel, (channel + 1) % 4, 128))
    script.drain()
    script.read_counters()

    # Interrupts
    script.say("readback: IRQ_STATUS and irq")
    script.read(bm.IRQ_STATUS)
    script.irq()
    script.write(bm.IRQ_ENABLE, bm.IRQ_RECORD)
    script.irq()
    script.write(bm.IRQ_STATUS, bm.IRQ_RECORD)
    script.read(bm.IRQ_STATUS)
    script.irq()
    script.write(bm.IRQ_ENABLE, bm.IRQ_FIT)
    script.irq()
    script.write(bm.IRQ_STATUS, 0)
    script.read(bm.IRQ_STATUS)
    script.write(bm.IRQ_STATUS, bm.IRQ_FIT)
    script.read(bm.IRQ_STATUS)
    script.irq()
    script.write(bm.IRQ_ENABLE, bm.IRQ_DROP)
    script.send([(bm.header_word(0, 0, 4) | 1 << 7, False), (0, True)])
    script.drain()
    script.read(bm.IRQ_STATUS)
    script.irq()
    script.write(bm.IRQ_STATUS, 0x7)
    script.write(bm.IRQ_ENABLE, 0)
    script.irq()

    # Idle read-back of every store
    script.say("readback: every store while idle")
    read_region(script, bm.CHAN_POWER, range(8), 64)
    read_region(script, bm.CHAN_STATE, range(8), 32)
    read_pages(script, range(4))

    # Read-back alongside traffic on other channels
    script.say("readback: channels 4 to 7 under traffic on 0 to 3")
    script.response_delay(2)
    for channel in range(4):
        script.send(burst(rng, lines[channel], channel, rng.randrange(4), 512))
    read_region(script, bm.CHAN_POWER, range(4, 8), 64)
    read_region(script, bm.CHAN_STATE, range(4, 8), 32)
    script.response_delay(0)
    script.drain()

    # Read-back of the other pages through Welch and the fold of one burst
    script.say("readback: burst power pages while another page is accumulated and folded")
    first = script.model.read(bm.BURST_COUNT)
    script.send(burst(rng, lines[0], 0, rng.randrange(4), 512))
    script.poll(bm.STATUS, 0x2, 0x2)
    read_pages(script, [(first + number) % 4 for number in (1, 2, 3)])
    script.drain()

    # Result stream held back in mid-record
    script.say("readback: m_rec_tready held low after five beats")
    script.ready(READY_LOW_AFTER, 5)
    first = script.model.read(bm.BURST_COUNT)
    for number in range(3):
        channel = 4 + number
        script.send(burst(rng, lines[channel], channel, rng.randrange(4), 128))
    held = copy.deepcopy(script.model)
    channel = 7
    script.send(burst(rng, lines[channel], channel, rng.randrange(4), 128))
    script.poll(bm.STATUS, 0x1F10, 17 << 8 | bm.STATUS_STALL)
    script.wait(2000)
    script.read(bm.STATUS, 17 << 8 | bm.STATUS_STALL, mask=0x1F10)
    now = script.model
    script.model = held
    read_region(script, bm.CHAN_POWER, range(8), 64)
    read_region(script, bm.CHAN_STATE, range(8), 32)
    read_pages(script, [(first + number) % 4 for number in range(3)])
    script.read(bm.CHAN_VALID)
    script.model = now
    script.ready(READY_ALWAYS)
    script.drain()

    script.say("readback: stores after the release")
    read_region(script, bm.CHAN_POWER, range(4, 8), 64)
    read_region(script, bm.CHAN_STATE, range(4, 8), 32)
    read_pages(script, [(first + 3) % 4])
    script.read_counters()
    script.read(bm.STATUS)
    return script


def resets_traffic():
    script = Script("resets_traffic", watchdog=100000)
    rng = random.Random(606)
    lines = [Channel(rng) for _ in range(8)]

    def good(length=None, channel=None):
        channel = rng.randrange(8) if channel is None else channel
        length = rng.choice((16, 64, 96, 128, 512)) if length is None else length
        return burst(rng, lines[channel], channel, rng.randrange(4), length)

    def cut_burst(length, pins, reset_length):
        index = rng.randrange(bm.HEADER_WORDS, bm.HEADER_WORDS + length - 4)
        words = burst(rng, lines[rng.randrange(8)], rng.randrange(8), rng.randrange(4), length,
                      avoid_mark=range(index - bm.HEADER_WORDS, index - bm.HEADER_WORDS + 3))
        send_cut(script, words, index, pins, reset_length)

    # Core reset alone in mid-traffic
    script.say("resets: core reset in mid-traffic, minimum length")
    script.write(bm.TRACK_STEP, 5)
    script.write(bm.IMP_MULT, 0x1800)
    script.write(bm.IRQ_ENABLE, 0x7)
    for number in range(7):
        script.send(good(512, number % 2))
    for channel in range(2, 8):
        script.send(good(64, channel))
    script.drain()
    script.read(bm.CHAN_VALID)
    script.send(good(256, 0))
    script.send(good(256, 1))
    cut_burst(128, CORE, CORE_MINIMUM)
    script.op(OP_WAIT, WAIT_STREAM)
    script.wait_resets()
    script.say("resets: every channel region after the core reset")
    script.read(bm.CHAN_VALID)
    read_region(script, bm.CHAN_POWER, range(8), 64)
    read_region(script, bm.CHAN_STATE, range(8), 32)
    for number in range(6):
        script.send(good(512 if number % 2 else 128, number % 3))
    script.drain()
    script.read_counters()
    for address in (bm.CTRL, bm.TRACK_STEP, bm.IMP_MULT, bm.IRQ_ENABLE):
        script.read(address)
    script.read(bm.IRQ_STATUS, 0x3, mask=0x3)
    script.irq(True)

    # AXI4-Lite reset alone in mid-traffic
    script.say("resets: AXI4-Lite reset in mid-traffic, minimum length")
    script.write(bm.TRACK_STEP, 6)
    script.write(bm.IMP_MULT, 0x400)
    for channel in range(6):
        script.send(good(128, channel))
    script.wait(700)
    script.sync()
    script.reset(AXIL, AXIL_MINIMUM)
    script.wait(6)
    script.read(bm.IRQ_ENABLE)
    script.read(bm.TRACK_STEP)
    script.wait_resets()
    script.irq(False)
    script.drain()
    script.read_counters()
    script.write(bm.IRQ_STATUS, 0x7)

    # Both resets together in mid-traffic
    script.say("resets: both resets in mid-traffic, minimum length")
    script.write(bm.TRACK_STEP, 3)
    script.write(bm.IRQ_ENABLE, 0x5)
    for channel in range(3):
        script.send(good(96, channel))
    cut_burst(200, BOTH, AXIL_MINIMUM)
    for channel in range(4):
        script.send(good(96, channel + 4))
    script.drain()
    script.read_counters()
    for address in (bm.CTRL, bm.TRACK_STEP, bm.IMP_MULT, bm.IRQ_ENABLE):
        script.read(address)
    script.irq(False)

    # Core reset long enough to read the counters inside it
    script.say("resets: register access during a core reset")
    script.write(bm.IRQ_STATUS, 0x7)
    script.write(bm.IRQ_ENABLE, bm.IRQ_RECORD)
    script.send(good(64, 2))
    script.drain()
    script.read(bm.BURST_COUNT)
    script.sync()
    script.reset(CORE, 160)
    script.wait(6)
    script.read(bm.BURST_COUNT, 0)
    script.read(bm.RECORD_COUNT, 0)
    script.read(bm.STATUS, 0)
    script.read(bm.CHAN_VALID, 0)
    script.read(bm.ID)
    script.write(bm.IMP_MULT, 0x0C00)
    script.read(bm.IMP_MULT)
    script.read(bm.IRQ_STATUS)
    script.irq(True)
    for channel in range(4):
        script.send(good(64, channel))
    script.wait_resets()
    script.drain()
    script.read_counters()

    # AXI4-Lite reset while idle clears the interrupt
    script.say("resets: AXI4-Lite reset while idle, access in the first cycle after")
    script.read(bm.IRQ_STATUS)
    script.sync()
    script.reset(AXIL, AXIL_MINIMUM)
    script.wait(6)
    script.read(bm.IRQ_STATUS)
    for address in (bm.CTRL, bm.TRACK_STEP, bm.IMP_MULT, bm.IRQ_ENABLE):
        script.read(address)
    script.irq(False)
    script.sync()
    script.reset(AXIL, AXIL_MINIMUM)
    script.wait(6)
    script.write(bm.IRQ_ENABLE, bm.IRQ_FIT)
    script.read(bm.IRQ_ENABLE)
    script.sync()
    script.reset(BOTH, AXIL_MINIMUM)
    script.wait(6)
    script.send(good(64, 1))
    script.read(bm.IRQ_ENABLE)
    script.wait_resets()
    script.drain()
    script.read_counters()

    # Resets from random states of the pipeline
    script.say("resets: resets at random points of random traffic")
    for _ in range(6):
        for _ in range(rng.randint(1, 4)):
            script.send(good())
        pins = rng.choice((CORE, CORE, BOTH))
        length = rng.randint(CORE_MINIMUM, 12) if pins == CORE else rng.randint(AXIL_MINIMUM, 14)
        cut_burst(rng.choice((64, 128, 300, 512)), pins, length)
        for _ in range(rng.randint(1, 3)):
            script.send(good())
    script.drain()
    script.read_counters()
    for channel in range(8):
        script.read(bm.CHAN_STATE + 4 * 32 * channel)
        script.read(bm.CHAN_POWER + 4 * 64 * channel)
    return script


def resets_phase():
    script = Script("resets_phase", watchdog=100000)
    rng = random.Random(707)
    lines = [Channel(rng) for _ in range(8)]
    sweep = range(16)

    def fold(channel):
        script.send(burst(rng, lines[channel], channel, rng.randrange(4), 64))
        script.drain()

    # Core reset across a read-back
    script.say("resets: core reset swept across a CHAN_POWER read")
    for delay in sweep:
        channel = delay % 8
        fold(channel)
        address = bm.CHAN_POWER + 4 * (64 * channel + delay % 64)
        value = script.model.read(address)
        script.sync()
        script.reset(CORE, CORE_MINIMUM, delay)
        script.read(address, value, READ_VALUE_OR_ZERO)
        script.wait_resets()
        script.read(address)
        script.read(bm.CHAN_VALID)

    script.say("resets: core reset swept across a BURST_POWER read")
    fold(0)
    for delay in sweep:
        address = bm.BURST_POWER + 4 * (delay % 8)
        value = script.model.read(address)
        script.sync()
        script.reset(CORE, CORE_MINIMUM, delay)
        script.read(address, value, READ_VALUE_OR_ZERO)
        script.wait_resets()
        script.read(address)
    read_pages(script, [0])

    script.say("resets: core reset swept across a register write")
    for delay in sweep:
        script.sync()
        script.reset(CORE, CORE_MINIMUM, delay)
        script.write(bm.IMP_MULT, 0x100 + 37 * delay)
        script.wait_resets()
        script.read(bm.IMP_MULT)
    script.write(bm.IMP_MULT, 0x400)

    # AXI4-Lite reset across transfers
    script.say("resets: AXI4-Lite reset swept across a CHAN_POWER read")
    fold(3)
    for delay in sweep:
        address = bm.CHAN_POWER + 4 * (64 * 3 + delay)
        script.sync()
        script.reset(AXIL, AXIL_MINIMUM, delay)
        script.read(address, kind=READ_EXACT_UNLESS_ABANDONED)
        script.read(address + 4, kind=READ_EXACT_UNLESS_ABANDONED)
        script.wait_resets()
        script.read(address + 8)

    script.say("resets: AXI4-Lite reset swept across a register write")
    for delay in sweep:
        script.write(bm.TRACK_STEP, 6)
        script.sync()
        script.reset(AXIL, AXIL_MINIMUM, delay)
        script.write(bm.IRQ_ENABLE, 0x7, model=False)
        script.wait_resets()
        script.read(bm.IRQ_ENABLE)
        script.irq(False)

    script.say("resets: both resets swept across a CHAN_POWER read")
    for delay in sweep:
        channel = (delay + 5) % 8
        fold(channel)
        address = bm.CHAN_POWER + 4 * (64 * channel + 2 * delay)
        value = script.model.read(address)
        script.sync()
        script.reset(BOTH, AXIL_MINIMUM, delay)
        script.read(address, value, READ_VALUE_OR_ZERO_UNLESS_ABANDONED)
        script.wait_resets()
        script.read(address)
        script.read(bm.BURST_COUNT)

    # First accesses right after each reset
    script.say("resets: first burst word and AXI4-Lite transfer after each reset")
    for pins, length in ((CORE, CORE_MINIMUM), (AXIL, AXIL_MINIMUM), (BOTH, AXIL_MINIMUM)):
        script.sync()
        script.reset(pins, length)
        script.wait(3)
        script.send(burst(rng, lines[pins], pins, rng.randrange(4), 64))
        script.read(bm.BURST_COUNT, kind=READ_ANY)
        script.read(bm.ID)
        script.wait_resets()
        script.drain()
        script.read_counters()

    # Reset pins without the synchronizers
    script.say("resets: each reset in test mode, acting at once")
    script.write(bm.IRQ_ENABLE, bm.IRQ_RECORD)
    script.send(burst(rng, lines[6], 6, rng.randrange(4), 64))
    script.drain()
    script.irq(True)
    script.test_mode(True)
    for pins, length in ((CORE, CORE_MINIMUM), (AXIL, AXIL_MINIMUM), (BOTH, AXIL_MINIMUM)):
        script.sync()
        script.reset(pins, length)
        script.wait_resets()
        script.send(burst(rng, lines[7], 7, rng.randrange(4), 64))
        script.read(bm.ID)
        script.drain()
        script.read_counters()
        script.read(bm.IRQ_ENABLE)
    script.test_mode(False)
    script.write(bm.IRQ_ENABLE, bm.IRQ_FIT)
    script.send(burst(rng, lines[6], 6, rng.randrange(4), 64))
    script.drain()
    script.read_counters()
    script.irq()
    return script


# Impulse threshold of the floor fold case
# A real tap of 48 and 256-QAM points in the upper right quadrant rebuild each part as 2 to 28, so the coarse sample
# is 0, the gain stays at 1 and the error is exactly 16 x(n) - rhat(n).
RESET_MULTIPLE = 0x0A00
CRAFT_TAP = 48
CRAFT_OFFSET = {index: (CRAFT_TAP * bm.map_point(3, index)[0] + (1 << 13)) >> 14 for index in range(8, 16)}


def error_part(value):
    for index, offset in CRAFT_OFFSET.items():
        if (value + offset) % 16 == 0 and -2048 <= (value + offset) // 16 <= 2047:
            return (value + offset) // 16, index
    return None


def split_power(power):
    """Received parts and points whose error has P(n) = power exactly, or None."""
    if not 0 <= power <= 2 * 32767 * 32767:
        return None
    for part_i in range(math.isqrt(power), -1, -1):
        part_q = math.isqrt(power - part_i * part_i)
        if part_i * part_i + part_q * part_q == power:
            found_i, found_q = error_part(part_i), error_part(part_q)
            if found_i and found_q:
                return found_i, found_q
    return None


def reachable_below(power):
    while power > 0 and not split_power(power):
        power -= 1
    return power


def threshold_of(floor, multiple):
    return min((floor * multiple) >> 8, 0xFFFFFFFF)


def exact_threshold(floor, multiple):
    threshold = threshold_of(floor, multiple)
    return floor and split_power(threshold) and split_power(threshold + 1)


def threshold_burst(rng, channel, powers):
    """Small errors, with the given powers at positions 4, 12, 20 and so on; returns the burst and the positions."""
    samples = []
    points = []
    positions = []
    for n in range(8 * len(powers) + 8):
        if n % 8 == 4 and n // 8 < len(powers):
            (received_i, index_i), (received_q, index_q) = split_power(powers[n // 8])
            positions.append(n)
        else:
            received_i, index_i = rng.randint(-3, 3), 8
            received_q, index_q = rng.randint(-3, 3), 8
        samples.append((received_i, received_q))
        points.append((index_i, index_q))
    return framed(channel, 3, [(CRAFT_TAP, 0), (0, 0), (0, 0), (0, 0)], samples, points), positions


def white_burst(rng, channel, length, deviation):
    """Zero taps, so the error is 16 times the received sample and the gain never moves."""
    samples = [(clamp(round(rng.gauss(0, deviation)), 12), clamp(round(rng.gauss(0, deviation)), 12)) for _ in range(length)]
    points = [(rng.randrange(16), rng.randrange(16)) for _ in range(length)]
    return framed(channel, rng.randrange(4), [(0, 0)] * 4, samples, points)


def white_fit(channel, lengths, deviation, first_seed):
    """Bursts whose fit on channel gives a floor F with 10 F and 10 F + 1 both reachable, and that floor."""
    for seed in range(first_seed, first_seed + 1000):
        rng = random.Random(seed)
        bursts = [white_burst(rng, channel, length, deviation) for length in lengths]
        trial = bm.BokaroModel()
        for words in bursts:
            for tdata, tlast in words:
                trial.push(tdata, tlast)
        floor = trial.channels[channel].fit["floor"]
        if exact_threshold(floor, RESET_MULTIPLE):
            return bursts, floor
    raise RuntimeError(f"no seed from {first_seed} gives a reachable 10 F on channel {channel}")


def floor_fold():
    script = Script("floor_fold", watchdog=60000)
    rng = random.Random(808)
    deviation = 24
    long_channel, short_channel = 2, 5

    # Fit the same white error from one long burst and from eight short ones
    script.say("floor_fold: white error, one 512-symbol burst on channel 2 and eight of 64 on channel 5")
    script.read(bm.IMP_MULT, RESET_MULTIPLE)
    long_bursts, long_floor = white_fit(long_channel, [512], deviation, 1)
    short_bursts, short_floor = white_fit(short_channel, [64] * 8, deviation, 1001)
    for words in long_bursts + short_bursts:
        script.send(words)
    long_record, short_record = 0, 8
    script.drain()
    script.read(bm.CHAN_STATE + 4 * 32 * long_channel)
    script.read(bm.CHAN_STATE + 4 * 32 * short_channel)

    # Cross the threshold at the reset multiple, with white bursts that use the floors
    script.say("floor_fold: samples at 10 F and 10 F + 1, and white bursts under each floor")
    checks = []

    def cross(channel, floor, multiple):
        threshold = threshold_of(floor, multiple)
        words, positions = threshold_burst(rng, channel, [reachable_below(threshold - 1), threshold, threshold + 1])
        script.send(words)
        checks.append((multiple, script.records - 1, positions, [reachable_below(threshold - 1), threshold, threshold + 1]))

    cross(long_channel, long_floor, RESET_MULTIPLE)
    script.send(white_burst(rng, long_channel, 448, deviation))
    script.send(white_burst(rng, 0, 448, deviation))
    cross(short_channel, short_floor, RESET_MULTIPLE)
    script.send(white_burst(rng, short_channel, 448, deviation))

    # Cross it again near 100 times the floor
    multiple = next(value for offset in range(8192) for value in (0x6400 - offset, 0x6400 + offset)
                    if exact_threshold(long_floor, value) and exact_threshold(short_floor, value))
    script.drain()
    script.say(f"floor_fold: IMP_MULT 0x{multiple:04X}")
    script.write(bm.IMP_MULT, multiple)
    cross(long_channel, long_floor, multiple)
    cross(short_channel, short_floor, multiple)
    script.drain()

    # Judge the received records
    script.say("floor_fold: fitted floors and flags of the received records")
    script.floors_agree(long_record, short_record, 1.0)
    for multiple, record, positions, powers in checks:
        script.threshold_multiple(multiple)
        for position, power in zip(positions, powers):
            script.flag(record, position, power)
    script.read_counters()
    print(f"  floors {long_floor} and {short_floor}, {10 * math.log10(long_floor / short_floor):+.2f} dB apart")
    return script


BUILDERS = {
    "workload": workload,
    "mixed": mixed,
    "short_between": short_between,
    "alternating": alternating,
    "framing": framing,
    "lengths": lengths,
    "readback": readback,
    "resets_traffic": resets_traffic,
    "resets_phase": resets_phase,
    "floor_fold": floor_fold,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench's cases into tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to write, all when none")
    names = parser.parse_args().names or list(BUILDERS)
    CASES.mkdir(parents=True, exist_ok=True)
    for name in names:
        print(f"writing {name}")
        script = BUILDERS[name]()
        path = script.save()
        print(f"  {path.relative_to(ROOT)}: {len(script.lines)} lines, {script.words} words, {script.records} records")
        print(f"  records with a floor {script.floor_valid}, with a fit {script.fitted}, with over 8 runs {script.many_runs}")


if __name__ == "__main__":
    main()
