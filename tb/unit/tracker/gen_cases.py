#!/usr/bin/env python3
"""Tracker unit test cases from the reference model.

Writes the channel banks before and after a run of tracker jobs, and for
each job its settings, beams, decisions and the block's rows after it.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import bsdet_model as model  # noqa: E402

BANKS = 3
BANK_ROWS = 256
BLOCKS = 33
PAIRS = 16


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack_row(row):
    word = 0
    for layer, (re, im) in enumerate(row):
        word |= to_unsigned(re, 16) << (32 * layer)
        word |= to_unsigned(im, 16) << (32 * layer + 16)
    return word


def pack_beams(beams):
    word = 0
    for r, (re, im) in enumerate(beams):
        word |= to_unsigned(re, 12) << (24 * r)
        word |= to_unsigned(im, 12) << (24 * r + 12)
    return word


def channel_entry(rng, wide):
    if wide and rng.random() < 0.1:
        return rng.choice([-32768, 32767, -32767, 32766])
    value = int(rng.gauss(0, 8700))
    return max(-32768, min(32767, value))


def random_levels(rng):
    return [(rng.choice([-3, -1, 1, 3]), rng.choice([-3, -1, 1, 3])) for _ in range(model.LAYERS)]


def random_beams(rng, wide):
    if wide:
        return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(model.BEAMS)]
    return [(int(rng.gauss(0, 500)), int(rng.gauss(0, 500))) for _ in range(model.BEAMS)]


def block_rows(block):
    bank = block % 3
    base = 16 * (block // 3)
    return bank, base


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=60)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # start from random channels in every bank row
    banks = [[[(channel_entry(rng, True), channel_entry(rng, True)) for _ in range(model.LAYERS)]
              for _ in range(BANK_ROWS)] for _ in range(BANKS)]
    with open(os.path.join(args.out, "initial.hex"), "w") as handle:
        for bank in banks:
            for row in bank:
                handle.write(f"{pack_row(row):064x}\n")

    headers = []
    beams = []
    codes = []
    expected = []
    # Job 16 fills the queue behind job 0 and reuses its entries, and the
    # last job waits for fresh decisions after a flush.
    first_entries = None
    for job in range(args.jobs):
        block = rng.randrange(BLOCKS)
        pair = job % PAIRS
        step = rng.choice([0, 1, 2, 4, 6, 8, 9, 10, 10, 10, 12, 15])
        enable = 0 if rng.random() < 0.1 else 1
        reuse = job == PAIRS
        flush = job == args.jobs - 1
        if job <= PAIRS:
            enable = 1
        wide = rng.random() < 0.3
        y1 = random_beams(rng, wide)
        y2 = random_beams(rng, wide)
        x1 = random_levels(rng)
        x2 = random_levels(rng)
        if job == 0:
            first_entries = (y1, y2, x1, x2)
        if reuse:
            y1, y2, x1, x2 = first_entries

        bank, base = block_rows(block)
        h_block = [banks[bank][base + r] for r in range(model.BEAMS)]
        updated = model.tracker_update(h_block, y1, x1, y2, x2, step, enable)
        for r in range(model.BEAMS):
            banks[bank][base + r] = updated[r]

        headers.append((block << 24) | (pair << 16) | (step << 8) | (reuse << 7) | (flush << 6) | enable)
        beams.extend([pack_beams(y1), pack_beams(y2)])
        codes.extend([model.code_bits(x1), model.code_bits(x2)])
        expected.extend(pack_row(row) for row in updated)

    with open(os.path.join(args.out, "headers.hex"), "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in headers)
        handle.write("ffffffff\n")
    with open(os.path.join(args.out, "beams.hex"), "w") as handle:
        handle.writelines(f"{word:096x}\n" for word in beams)
    with open(os.path.join(args.out, "codes.hex"), "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in codes)
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        handle.writelines(f"{word:064x}\n" for word in expected)
    with open(os.path.join(args.out, "final.hex"), "w") as handle:
        for bank in banks:
            for row in bank:
                handle.write(f"{pack_row(row):064x}\n")

    print(f"wrote {args.jobs} tracker jobs to {args.out}")


if __name__ == "__main__":
    main()
