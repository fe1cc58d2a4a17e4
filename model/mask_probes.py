#!/usr/bin/env python3
"""Probe crossings of the second-pass mask, written for the testbench's sparse_quadrants run."""

import argparse
import os
import sys

from puv_model import BINS, QUADRANTS, ROOT, histogram, load_pairs, peak

# the sparse run's window half-width
HALF_WIDTH = 1


def in_window_bits(first_bin, half_width):
    low = max(first_bin - half_width, 0)
    high = min(first_bin + half_width, BINS - 1)
    return [low <= z <= high for z in range(BINS)], low, high


def mask(a_hits, b_hits, pairs, window, fault=None):
    """The mask as built, one term per pair and plane: the other plane's hit and the pair's
    window bit. A fault disables one term."""
    drop_a = 0
    drop_b = 0
    for bin_a, bin_b, z in pairs:
        if not window[z]:
            continue
        if (b_hits >> bin_b) & 1 and fault != ("term_a", bin_a, bin_b):
            drop_a |= 1 << bin_a
        if (a_hits >> bin_a) & 1 and fault != ("term_b", bin_a, bin_b):
            drop_b |= 1 << bin_b
    return a_hits & ~drop_a, b_hits & ~drop_b


def peaks(a_hits, b_hits, pairs, fault=None, window_fault=None):
    """Both peaks of a crossing with the same hits in all four quadrants."""
    first = [QUADRANTS * count for count in histogram(a_hits, b_hits, pairs)]
    first_bin, first_height = peak(first)
    window, low, high = in_window_bits(first_bin, HALF_WIDTH)
    if window_fault is not None:
        window = [window_fault(z, low, high, window[z]) for z in range(BINS)]
    a_rest, b_rest = mask(a_hits, b_hits, pairs, window, fault)
    second = [QUADRANTS * count for count in histogram(a_rest, b_rest, pairs)]
    return (first_bin, first_height) + peak(second)


def bits(values):
    result = 0
    for value in values:
        result |= 1 << value
    return result


def window_pairs(pairs, a_set, b_set, low, high):
    return [(a, b) for a, b, z in pairs if low <= z <= high and a in a_set and b in b_set]


def drop_probe(pairs, partners, z, untested, boost):
    """One crossing with its first peak at z. Its in-window pairs share no hit, and each hit of
    a pair under test also pairs outside the window with a partner that nothing drops, so the
    second pass is empty unless a single term fails to drop its hit. With boost, other pairs of
    bin z are added without partners to raise the peak above the outside pairs. Returns the
    crossing and the pairs that it tests."""
    low = max(z - HALF_WIDTH, 0)
    high = min(z + HALF_WIDTH, BINS - 1)
    others = [(a, b) for a, b, pz in pairs if boost and pz == z and (a, b) not in untested]
    skipped = set()
    while True:
        a_set, b_set, chosen = set(), set(), []
        for a, b in untested + others:
            if (a, b) in skipped or a in a_set or b in b_set:
                continue
            if sorted(window_pairs(pairs, a_set | {a}, b_set | {b}, low, high)) != sorted(chosen + [(a, b)]):
                continue
            a_set.add(a)
            b_set.add(b)
            chosen.append((a, b))
        tested = [pair for pair in chosen if pair in untested]
        if not tested:
            return None, []

        # far partners: a B hit for each A hit and an A hit for each B hit
        far_a, far_b = set(), set()

        def acceptable(a_more, b_more):
            a_all = a_set | far_a | a_more
            b_all = b_set | far_b | b_more
            if sorted(window_pairs(pairs, a_all, b_all, low, high)) != sorted(chosen):
                return False
            found = peaks(bits(a_all), bits(b_all), pairs)
            return found[0] == z and found[2:] == (0, 0)

        failed = None
        for a, b in tested:
            found_b = next((fb for fb, fz in partners["a"][a]
                            if not low <= fz <= high and fb not in b_set and acceptable(set(), {fb})), None)
            if found_b is not None:
                far_b.add(found_b)
            found_a = next((fa for fa, fz in partners["b"][b]
                            if not low <= fz <= high and fa not in a_set and acceptable({fa}, set())), None)
            if found_a is not None:
                far_a.add(found_a)
            if found_a is None or found_b is None:
                failed = (a, b)
                break
        if failed is None and acceptable(set(), set()):
            return (bits(a_set | far_a), bits(b_set | far_b)), tested
        skipped.add(failed if failed is not None else tested[-1])


def edge_probe(pairs, z, side):
    """A crossing with its first peak at z and one lone pair just outside the window, which the
    second pass must keep."""
    low = max(z - HALF_WIDTH, 0)
    high = min(z + HALF_WIDTH, BINS - 1)
    outside = high + 1 if side > 0 else low - 1
    if outside < 0 or outside >= BINS:
        return None
    peak_pairs = [(a, b) for a, b, pz in pairs if pz == z]
    a_peak = {a for a, _ in peak_pairs}
    b_peak = {b for _, b in peak_pairs}
    for a, b, pz in pairs:
        if pz != outside:
            continue
        a_hits, b_hits = bits(a_peak | {a}), bits(b_peak | {b})
        if peaks(a_hits, b_hits, pairs) == (z, peaks(bits(a_peak), bits(b_peak), pairs)[1], outside, QUADRANTS):
            return a_hits, b_hits
    return None


def terms(pairs):
    return {(kind, a, b) for a, b, _ in pairs for kind in ("term_a", "term_b")}


def window_faults():
    """Each window bit stuck at 1 below or above the window, as a thermometer bit would give."""
    faults = []
    for z in range(BINS):
        faults.append((f"bin {z} taken below lo", lambda y, low, high, bit, z=z: bit or (y == z and y <= high)))
        faults.append((f"bin {z} taken above hi", lambda y, low, high, bit, z=z: bit or (y == z and y >= low)))
    return faults


def build(pairs):
    partners = {"a": {a: [] for a in range(BINS)}, "b": {b: [] for b in range(BINS)}}
    for a, b, z in sorted(pairs, key=lambda pair: -pair[2]):
        partners["a"][a].append((b, z))
        partners["b"][b].append((a, z))

    crossings = []
    for z in range(BINS):
        untested = [(a, b) for a, b, pz in pairs if pz == z]
        while untested:
            crossing, tested = drop_probe(pairs, partners, z, untested, False)
            if crossing is None:
                break
            crossings.append(crossing)
            untested = [pair for pair in untested if pair not in tested]

        # a pair whose outside partners all land at or above the peak needs help from the others,
        # and one whose partners all land near it is tried at either edge of the window
        for pair in untested:
            for center in (z, z - HALF_WIDTH, z + HALF_WIDTH):
                if not 0 <= center < BINS:
                    continue
                crossing, tested = drop_probe(pairs, partners, center, [pair], True)
                if crossing is not None:
                    crossings.append(crossing)
                    break
    for z in range(BINS):
        for side in (-1, 1):
            crossing = edge_probe(pairs, z, side)
            if crossing is not None:
                crossings.append(crossing)
    return crossings


def coverage(pairs, crossings):
    """Single mask terms and window bits whose fault changes a word of some probe crossing."""
    good = [peaks(a_hits, b_hits, pairs) for a_hits, b_hits in crossings]
    missed_terms = []
    for fault in sorted(terms(pairs)):
        _, a, b = fault
        seen = False
        for (a_hits, b_hits), expected in zip(crossings, good):
            if not ((a_hits >> a) & 1 and (b_hits >> b) & 1):
                continue
            if peaks(a_hits, b_hits, pairs, fault=fault) != expected:
                seen = True
                break
        if not seen:
            missed_terms.append(fault)
    missed_bits = []
    for z, (name, window_fault) in zip([z for z in range(BINS) for _ in (0, 1)], window_faults()):
        # a bit beside the window is what its fault reaches first
        nearby = [(crossing, expected) for crossing, expected in zip(crossings, good)
                  if abs(expected[0] - z) <= HALF_WIDTH + 2]
        for group in (nearby, zip(crossings, good)):
            if any(peaks(a_hits, b_hits, pairs, window_fault=window_fault) != expected
                   for (a_hits, b_hits), expected in group):
                break
        else:
            missed_bits.append(name)
    return missed_terms, missed_bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--window", type=int, default=12, help="PAIR_WINDOW of the design")
    parser.add_argument("--check", action="store_true", help="report the mask faults that no probe shows")
    options = parser.parse_args()
    pairs = load_pairs(options.window)
    crossings = build(pairs)
    path = os.path.join(ROOT, "tests", "cases", f"probes_w{options.window}.hex")
    with open(path, "w") as out:
        out.write(f"// generated by model/mask_probes.py (python3 model/mask_probes.py --window {options.window}), "
                  "do not edit\n")
        out.write(f"// mask probes for window half-width {HALF_WIDTH}: A hits then B hits of every quadrant, "
                  "one crossing a line\n")
        for a_hits, b_hits in crossings:
            out.write(f"{a_hits:032x}{b_hits:032x}\n")
    print(f"{len(crossings)} probe crossings written to {os.path.relpath(path, ROOT)}")
    if options.check:
        missed_terms, missed_bits = coverage(pairs, crossings)
        print(f"{2 * len(pairs) - len(missed_terms)} of {2 * len(pairs)} single pair terms shown")
        print(f"{2 * BINS - len(missed_bits)} of {2 * BINS} window bits stuck at 1 shown")
        for fault in missed_terms:
            print("not shown:", fault)
        for name in missed_bits:
            print("not shown:", name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
