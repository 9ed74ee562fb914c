#!/usr/bin/env python3
# Top smoke test cases

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import bokaro_model as model  # noqa: E402


def random_taps(rng):
    main = (rng.randint(12000, 20000), rng.randint(-4000, 4000))
    echoes = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(3)]
    return [main] + echoes


def symbols(rng, taps, modulation, length):
    """Symbol words whose received samples follow the rebuilt ones, with impulses."""
    points = [rng.randint(0, 255) for _ in range(length)]
    words = [model.symbol_word(0, 0, point & 15, point >> 4) for point in points]
    rhat = model.remodulate(taps, modulation, words)
    noise = rng.choice([2, 8, 30])
    result = []
    n = 0
    while n < length:
        # Insert an impulse now and then
        burst = rng.randint(1, 6) if rng.random() < 0.03 else 0
        for k in range(max(1, burst)):
            if n >= length:
                break
            spread = 600 if burst else noise
            value_i = max(-2048, min(2047, (rhat[n][0] >> 4) + rng.randint(-spread, spread)))
            value_q = max(-2048, min(2047, (rhat[n][1] >> 4) + rng.randint(-spread, spread)))
            result.append(model.symbol_word(value_i, value_q, points[n] & 15, points[n] >> 4))
            n += 1
    return result


def good_burst(rng, channel, length):
    modulation = rng.randint(0, 3)
    taps = random_taps(rng)
    words = [model.header_word(channel, modulation, length)]
    words += [model.pack_complex(*tap) for tap in taps]
    words += symbols(rng, taps, modulation, length)
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def bad_burst(rng, kind):
    """One burst that the loader must drop, as (word, tlast) pairs."""
    burst = good_burst(rng, rng.randint(0, 7), rng.randint(8, 40))
    words = [word for word, _ in burst]
    if kind == "mark":
        words[0] = words[0] & 0x0FFFFFFF | 0xA << 28
        return [(word, index == len(words) - 1) for index, word in enumerate(words)]
    if kind == "reserved":
        words[0] |= 1 << 26
        return [(word, index == len(words) - 1) for index, word in enumerate(words)]
    if kind == "modulation":
        words[0] |= 4 << 8
        return [(word, index == len(words) - 1) for index, word in enumerate(words)]
    if kind == "length_zero":
        words[0] &= ~(0x3FF << 16)
        return [(word, index == len(words) - 1) for index, word in enumerate(words)]
    if kind == "length_large":
        words[0] = words[0] & ~(0x3FF << 16) | 513 << 16
        return [(word, index == len(words) - 1) for index, word in enumerate(words)]
    if kind == "last_on_header":
        return [(words[0], True)]
    if kind == "last_on_tap":
        return [(word, index == 2) for index, word in enumerate(words[:3])]
    if kind == "last_early":
        cut = rng.randint(model.HEADER_WORDS, len(words) - 2)
        return [(word, index == cut) for index, word in enumerate(words[:cut + 1])]
    if kind == "last_missing":
        extra = [rng.getrandbits(32) for _ in range(rng.randint(1, 4))]
        words += extra
        return [(word, index == len(words) - 1) for index, word in enumerate(words)]
    raise ValueError(kind)


BAD_KINDS = ("mark", "reserved", "modulation", "length_zero", "length_large",
             "last_on_header", "last_on_tap", "last_early", "last_missing")


def make_case(seed, bursts):
    """Stream, settings and the model after it, for one seed."""
    rng = random.Random(seed)
    step = rng.randint(3, 8)
    multiple = rng.choice([0x0200, 0x0400, 0x0C00])
    stream = []
    bad = list(BAD_KINDS)
    rng.shuffle(bad)
    lengths = (1, 17, 63, 64, 65, 96, 128, 200, 512, 512)
    for number in range(bursts):
        if bad and number % 3 == 2:
            stream += bad_burst(rng, bad.pop())
        stream += good_burst(rng, rng.randint(0, 3), rng.choice(lengths))
    for kind in bad:
        stream += bad_burst(rng, kind)

    block = model.BokaroModel()
    block.write(model.TRACK_STEP, step)
    block.write(model.IMP_MULT, multiple)
    block.write(model.IRQ_ENABLE, 0x5)
    records = []
    for word, last in stream:
        records += block.push(word, last)
    return {"step": step, "multiple": multiple, "stream": stream, "records": records, "model": block}


def readback_addresses(block, rng):
    """Registers and a sample of each read-back region, read when idle."""
    addresses = [model.ID, model.CTRL, model.TRACK_STEP, model.IMP_MULT, model.BURST_COUNT,
                 model.DROP_COUNT, model.RECORD_COUNT, model.FIT_COUNT, model.CHAN_VALID,
                 model.IRQ_STATUS, model.IRQ_ENABLE, 0x030, 0x7FC, 0x1800, 0x1FFC]
    for channel in range(8):
        for bin_index in (0, 1, 31, 63):
            addresses.append(model.CHAN_POWER + 4 * (64 * channel + bin_index))
        for word in (0, 1, 8, 9, 16, 17, 18, 31):
            addresses.append(model.CHAN_STATE + 4 * (32 * channel + word))
    for page in range(4):
        for bin_index in rng.sample(range(64), 6):
            address = model.BURST_POWER + 4 * (64 * page + bin_index)
            if block.read(address) is not None:
                addresses.append(address)
    return [(address, block.read(address)) for address in addresses]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bursts", type=int, default=24)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    case = make_case(options.seed, options.bursts)
    os.makedirs(options.out, exist_ok=True)

    # Write the settings, the stream, the records and the final reads
    with open(os.path.join(options.out, "settings.hex"), "w") as file:
        file.write(f"{case['step']:08x}\n{case['multiple']:08x}\n{len(case['records']):08x}\n")
    with open(os.path.join(options.out, "stream.hex"), "w") as file:
        for word, last in case["stream"]:
            file.write(f"{int(last)}{word:08x}\n")
        file.write("f00000000\n")
    with open(os.path.join(options.out, "records.hex"), "w") as file:
        for record in case["records"]:
            for beat in record:
                file.write(f"{beat:016x}\n")
    reads = readback_addresses(case["model"], random.Random(options.seed + 1000))
    with open(os.path.join(options.out, "reads.hex"), "w") as file:
        for address, value in reads:
            file.write(f"{address:04x}{value:08x}\n")
        file.write("ffff00000000\n")
    print(f"case seed {options.seed}: {len(case['stream'])} words, {len(case['records'])} records, "
          f"{case['model'].drop_count} dropped, {case['model'].fit_count} fits, {len(reads)} reads")


if __name__ == "__main__":
    main()
