#!/usr/bin/env python3
# Impulse detector test vectors

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from bokaro_model import error_energy, error_power, impulse  # noqa: E402


def random_errors(rng, length):
    """Background noise with a few impulses."""
    level = rng.choice([4, 60, 1000])
    errors = []
    for _ in range(length):
        spread = 20000 if rng.random() < 0.05 else level
        errors.append((rng.randint(-spread, spread), rng.randint(-spread, spread)))
    return errors


def directed(rng, kind, length):
    """Corner cases as (errors, floor, multiple)."""
    if kind == "full_scale":
        return [(-32768, -32768)] * length, rng.randint(0, 1 << 20), rng.randint(0, 0xFFFF)
    if kind == "alternate":
        return [(3000, 0) if n % 2 else (0, 0) for n in range(length)], 100, 0x100
    if kind == "all_flagged":
        return [(rng.choice([-1, 1]), 0) for _ in range(length)], 0, rng.randint(0, 0xFFFF)
    if kind == "saturated_threshold":
        return [(-32768, -32768)] * length, 0xFFFFFFFF, 0xFFFF
    if kind == "boundary":
        # Power equal to the threshold is not flagged, one step above it is
        root = rng.randint(1000, 30000)
        errors = []
        for _ in range(length):
            value = root + rng.choice([-1, 0, 0, 1])
            errors.append((value, 0) if rng.random() < 0.5 else (0, -value))
        return errors, root * root, 0x100
    raise ValueError(kind)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bursts", type=int, default=200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    kinds = ["full_scale", "alternate", "all_flagged", "saturated_threshold", "boundary"]
    settings = []
    samples = []
    results = []
    for number in range(args.bursts):
        length = rng.choice([1, 2, 3, rng.randint(4, 64), rng.randint(64, 512), 512])
        if number < 2 * len(kinds):
            errors, floor, multiple = directed(rng, kinds[number % len(kinds)], 512 if number < len(kinds) else length)
            valid = True
        else:
            errors = random_errors(rng, length)
            valid = rng.random() < 0.8
            # Pick the floor near the typical error power so that some samples pass
            typical = sorted(error_power(e) for e in errors)[len(errors) // 2]
            floor = max(0, typical + rng.randint(-typical // 2 - 1, typical // 2 + 1))
            multiple = rng.choice([0x100, 0x200, 0x400, 0x1000, rng.randint(0, 0xFFFF)])
        length = len(errors)
        found = impulse(errors, floor if valid else None, multiple)
        runs = found["runs"] + [(0, 0)] * (8 - len(found["runs"]))

        settings.append(length << 49 | int(valid) << 48 | multiple << 32 | floor)
        samples += [(i & 0xFFFF) | (q & 0xFFFF) << 16 for i, q in errors]
        packed = error_energy(errors) | found["run_count"] << 32 | found["flagged"] << 48
        for k, (start, _) in enumerate(runs):
            packed |= start << (64 + 9 * k)
        for k, (_, run_length) in enumerate(runs):
            packed |= run_length << (136 + 10 * k)
        results.append(packed)

    with open(os.path.join(args.out, "settings.hex"), "w") as file:
        file.writelines(f"{value:015x}\n" for value in settings)
    with open(os.path.join(args.out, "samples.hex"), "w") as file:
        file.writelines(f"{value:08x}\n" for value in samples)
    with open(os.path.join(args.out, "results.hex"), "w") as file:
        file.writelines(f"{value:054x}\n" for value in results)
    with open(os.path.join(args.out, "counts.hex"), "w") as file:
        file.write(f"{len(settings):08x}\n{len(samples):08x}\n")
    print(f"impulse detector vectors: {len(settings)} bursts, {len(samples)} samples")


if __name__ == "__main__":
    main()
