#!/usr/bin/env python3
"""Replays the reference window stripe stream through the bank map for every frame width."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from moonrise_model import fetch_order  # noqa: E402

ROWS = 48
BANKS = 8
DEPTH = 64
WRAP_WORDS = 40
EMPTY = -1


def real_map(w, r):
    bank = (w + r) % 8
    return bank, 6 * ((w - bank) % 10) + r // 8


def broken_map(w, r):
    bank = (w + r) % 8
    return bank, 6 * ((w - bank) % 8) + r // 8


class MapTables:
    """Bank and address of every word of a stripe, by stripe index modulo 20."""

    def __init__(self, word_map):
        self.bank = np.zeros((WRAP_WORDS // 2, 2, ROWS), dtype=np.int64)
        self.address = np.zeros_like(self.bank)
        for t in range(WRAP_WORDS // 2):
            for h in range(2):
                for r in range(ROWS):
                    self.bank[t, h, r], self.address[t, h, r] = word_map(2 * t + h, r)
        self.errors = []

        # hardware keeps w modulo 40
        for w in range(4 * WRAP_WORDS):
            for r in range(ROWS):
                if word_map(w, r) != word_map(w % WRAP_WORDS, r):
                    self.errors.append(f"word {w} row {r} maps differently from word {w % WRAP_WORDS}")
                    break
        if not ((0 <= self.bank) & (self.bank < BANKS) & (0 <= self.address) & (self.address < DEPTH)).all():
            self.errors.append("a word maps outside the banks")
        for t in range(WRAP_WORDS // 2):
            if len(set(zip(self.bank[t].ravel(), self.address[t].ravel()))) != 2 * ROWS:
                self.errors.append(f"stripe {t} puts two of its words on one address")

        # five consecutive words of a row
        for w in range(WRAP_WORDS):
            for r in range(ROWS):
                banks = {word_map((w + j) % WRAP_WORDS, r)[0] for j in range(5)}
                if len(banks) != 5:
                    self.errors.append(f"words {w} to {w + 4} of row {r} share a bank")
                    break

    def cells(self, t):
        return self.bank[t % 20], self.address[t % 20]


WORD_OFFSETS = np.arange(2)[:, None] * ROWS + np.arange(ROWS)


def word_tags(t):
    return 2 * ROWS * np.asarray(t)[..., None, None] + WORD_OFFSETS


def simulate(width, frames, tables):
    """Returns (MBs, reads) or raises AssertionError with the first fault."""
    first_stripes = []
    stream = []
    t0 = 0
    for height in frames:
        row_start = []
        for my in range(height):
            row_start.append(t0)
            for mx in range(width):
                first_stripes.append(t0)
                t0 += 4 if mx == width - 1 else 1
        for window, my, stripe in fetch_order(width, height):
            stream.append((window, row_start[my] + stripe))

    # the interface order must deliver each window's stripes at consecutive global indices
    for window in "BP":
        indices = [t for w, t in stream if w == window]
        assert indices == list(range(len(indices))), f"{window} stripes arrive out of global order"

    memory = {window: np.full((BANKS, DEPTH), EMPTY, dtype=np.int64) for window in "BP"}
    written = {"B": 0, "P": 0}
    oldest = {"B": first_stripes[0], "P": first_stripes[0]}
    position = 0
    mb = 0
    phase = "B"
    reads = 0
    while True:
        # loader writes whatever the slot rule allows before the search goes on
        if position < len(stream):
            window, t = stream[position]
            if t <= oldest[window] + 4:
                bank, address = tables.cells(t)
                previous = memory[window][bank, address]
                live = (previous != EMPTY) & (previous // ROWS // 2 >= oldest[window])
                assert not live.any(), f"{window} stripe {t} overwrites a live word of stripe " \
                                       f"{int(previous[live][0] // ROWS // 2)}"
                memory[window][bank, address] = word_tags(t)
                written[window] = t + 1
                position += 1
                continue
        if mb == len(first_stripes):
            break

        t0 = first_stripes[mb]
        assert written[phase] >= t0 + 4, f"MB {mb} waits for {phase} stripe {t0 + 3} that is never written"
        stripes = np.arange(t0, t0 + 4)
        bank, address = tables.cells(stripes)
        got = memory[phase][bank, address]
        expected = word_tags(stripes)
        if not (got == expected).all():
            wrong = got != expected
            raise AssertionError(f"MB {mb} reads {phase} stripe {int(expected[wrong][0] // ROWS // 2)} "
                                 f"and finds a word of stripe {int(got[wrong][0] // ROWS // 2)}")
        reads += got.size
        oldest[phase] = first_stripes[mb + 1] if mb + 1 < len(first_stripes) else 1 << 62
        if phase == "B":
            phase = "P"
        else:
            phase = "B"
            mb += 1

    assert position == len(stream), "fetch stream not drained"
    return len(first_stripes), reads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--broken", action="store_true",
                        help="use address 6*((w-bank) mod 8)+floor(r/8), which must fail")
    parser.add_argument("--max-width", type=int, default=256)
    args = parser.parse_args()

    name = "broken" if args.broken else "real"
    tables = MapTables(broken_map if args.broken else real_map)
    failures = list(tables.errors)
    mbs = reads = 0
    failed_widths = []
    for width in range(1, args.max_width + 1):
        try:
            count, words = simulate(width, (3, 2), tables)
            mbs += count
            reads += words
        except AssertionError as error:
            failed_widths.append(width)
            if len(failures) < 3:
                failures.append(f"W={width}: {error}")

    if failures or failed_widths:
        print(f"bank map ({name}): FAIL, {len(failed_widths)} of {args.max_width} widths fail; "
              + "; ".join(failures))
        return 1
    print(f"bank map ({name}): pass, W=1..{args.max_width}, H=3 then H=2, {mbs} MBs, "
          f"{reads} word reads checked, no live word overwritten")
    return 0


if __name__ == "__main__":
    sys.exit(main())
