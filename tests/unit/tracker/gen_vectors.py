#!/usr/bin/env python3
# Tracker test vectors

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from bokaro_model import remodulate, symbol_word, track  # noqa: E402


def random_taps(rng):
    main = (rng.randint(12000, 20000), rng.randint(-4000, 4000))
    echoes = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(3)]
    return [main] + echoes


def burst_like(rng, length, step):
    """Rebuilt samples from real taps, and received samples near them."""
    modulation = rng.randint(0, 3)
    points = [rng.randint(0, 255) for _ in range(length)]
    words = [symbol_word(0, 0, point & 15, point >> 4) for point in points]
    rhat = remodulate(random_taps(rng), modulation, words)
    rotation = (rng.randint(12000, 20000), rng.randint(-6000, 6000))
    noise = rng.choice([0, 2, 20, 200])
    received = []
    for sample in rhat:
        value_i = (sample[0] * rotation[0] - sample[1] * rotation[1]) >> 18
        value_q = (sample[0] * rotation[1] + sample[1] * rotation[0]) >> 18
        value_i = max(-2048, min(2047, value_i + rng.randint(-noise, noise)))
        value_q = max(-2048, min(2047, value_q + rng.randint(-noise, noise)))
        received.append((value_i, value_q))
    return rhat, received


def burst_extreme(rng, length, step):
    """Full-scale and corner values that saturate the error and the gain."""
    corners = [-32768, -32767, -1025, -1024, -1, 0, 1, 1023, 1024, 32767]
    rhat = []
    received = []
    for _ in range(length):
        if rng.random() < 0.5:
            rhat.append((rng.choice(corners), rng.choice(corners)))
        else:
            rhat.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
        received.append((rng.choice([-2048, 2047, rng.randint(-2048, 2047)]),
                         rng.choice([-2048, -1, 0, 2047, rng.randint(-2048, 2047)])))
    return rhat, received


def burst_ties(rng, length, step):
    """Rebuilt samples chosen from the current gain so that g * rhat lands on a rounding tie."""
    rhat = []
    received = []
    for _ in range(length):
        words = [symbol_word(i, q, 0, 0) for i, q in received]
        gain = track(words, rhat, step)[1]
        value = rng.randint(-32768, 32767)
        if gain[0]:
            zeros = (gain[0] & -gain[0]).bit_length() - 1
            if zeros <= 13:
                value = (rng.randrange(1, 1 << (2 + zeros), 2) - (1 << (1 + zeros))) << (13 - zeros)
        rhat.append((max(-32768, min(32767, value)), 0))
        received.append((rng.randint(-3, 3), rng.randint(-3, 3)))
    return rhat, received


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bursts", type=int, default=300)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    stimulus = []
    errors = []
    gains = []
    for number in range(args.bursts):
        length = rng.choice([1, 2, 3, rng.randint(4, 40), rng.randint(40, 200)])
        if number % 50 == 7:
            length = 512
        kind = rng.choice([burst_like, burst_like, burst_extreme, burst_ties])
        step = rng.randint(0, 15)
        if kind is burst_ties:
            length = min(length, 24)
        rhat, received = kind(rng, length, step)
        words = [symbol_word(i, q, 0, 0) for i, q in received]
        burst_errors, gain = track(words, rhat, step)

        # Pack first flag, step, received and rebuilt sample
        for n, (sample, word) in enumerate(zip(rhat, words)):
            packed = (n == 0) << 60 | step << 56 | (word & 0xFFFFFF) << 32
            packed |= (sample[0] & 0xFFFF) | (sample[1] & 0xFFFF) << 16
            stimulus.append(packed)
        errors += [(e[0] & 0xFFFF) | (e[1] & 0xFFFF) << 16 for e in burst_errors]
        gains.append((gain[0] & 0xFFFF) | (gain[1] & 0xFFFF) << 16)

    with open(os.path.join(args.out, "stimulus.hex"), "w") as file:
        file.writelines(f"{value:016x}\n" for value in stimulus)
    with open(os.path.join(args.out, "errors.hex"), "w") as file:
        file.writelines(f"{value:08x}\n" for value in errors)
    with open(os.path.join(args.out, "gains.hex"), "w") as file:
        file.writelines(f"{value:08x}\n" for value in gains)
    with open(os.path.join(args.out, "counts.hex"), "w") as file:
        file.write(f"{len(stimulus):08x}\n{len(gains):08x}\n")
    print(f"tracker vectors: {len(gains)} bursts, {len(stimulus)} samples")


if __name__ == "__main__":
    main()
