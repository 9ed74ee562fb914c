#!/usr/bin/env python3
# FFT test vectors

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from bokaro_model import fft64, pack_complex  # noqa: E402

CORNERS = [-32768, -32767, -1, 0, 1, 32766, 32767]


def full_scale(rng):
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(64)]


def impulse(rng):
    frame = [(0, 0)] * 64
    frame[rng.randrange(64)] = (rng.choice(CORNERS + [rng.randint(-32768, 32767)]),
                                rng.choice(CORNERS + [rng.randint(-32768, 32767)]))
    return frame


def constant(rng):
    value = (rng.choice(CORNERS), rng.choice(CORNERS))
    return [value] * 64


def corners(rng):
    return [(rng.choice(CORNERS), rng.choice(CORNERS)) for _ in range(64)]


def alternating(rng):
    high = rng.choice([32767, -32768])
    low = rng.choice([32767, -32768])
    return [(high, low) if n % 2 else (low, high) for n in range(64)]


def tone(rng):
    """A full-scale tone, which drives the twiddle products into saturation."""
    bin_number = rng.randrange(64) + rng.random()
    amplitude = rng.choice([32767, 40000, 60000])
    frame = []
    for n in range(64):
        angle = 2 * math.pi * bin_number * n / 64
        frame.append((max(-32768, min(32767, round(amplitude * math.cos(angle)))),
                      max(-32768, min(32767, round(amplitude * math.sin(angle))))))
    return frame


def small(rng):
    return [(rng.randint(-4, 4), rng.randint(-4, 4)) for _ in range(64)]


def bit_reverse(value):
    return int(f"{value:06b}"[::-1], 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    kinds = [full_scale, full_scale, impulse, constant, corners, alternating, tone, tone, small]
    samples = []
    tags = []
    expected = []
    for _ in range(args.frames):
        frame = rng.choice(kinds)(rng)
        transform = fft64(frame)
        samples += [pack_complex(*value) for value in frame]
        tags.append(rng.randint(0, 1))
        expected += [pack_complex(*transform[bit_reverse(m)]) for m in range(64)]

    with open(os.path.join(args.out, "samples.hex"), "w") as file:
        file.writelines(f"{value:08x}\n" for value in samples)
    with open(os.path.join(args.out, "tags.hex"), "w") as file:
        file.writelines(f"{value:x}\n" for value in tags)
    with open(os.path.join(args.out, "expected.hex"), "w") as file:
        file.writelines(f"{value:08x}\n" for value in expected)
    with open(os.path.join(args.out, "counts.hex"), "w") as file:
        file.write(f"{args.frames:08x}\n")
    print(f"fft64 vectors: {args.frames} frames")


if __name__ == "__main__":
    main()
