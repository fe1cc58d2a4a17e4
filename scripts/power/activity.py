#!/usr/bin/env python3
"""Switching activity of one bench run, split into a table per hardened netlist.

Reads the SAIF that the bench wrote over its steady window on the netlists and writes, for the
top and for each quadrant instance, one line per net: its name in the level's netlist,
transitions per ns and the fraction of time high.
"""

import argparse
import pathlib
import re
import sys

NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)")
SCALES = {"1fs": 1e-6, "10fs": 1e-5, "100fs": 1e-4, "1ps": 1e-3, "10ps": 1e-2, "100ps": 1e-1, "1ns": 1.0}


def read_saif(path):
    """Yields (scope list, bit name, T1, TX, TC) for every net, times in the file's unit."""
    scopes = []
    depths = []
    depth = 0
    with open(path) as saif:
        for line in saif:
            match = NET.match(line)
            if match:
                name, _, high, unknown, toggles = match.groups()
                yield list(scopes), name.replace("\\", ""), int(high), int(unknown), int(toggles)
                continue
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                scopes.append(stripped.split()[1].replace("\\", ""))
                depths.append(depth)
            depth += line.count("(") - line.count(")")
            while depths and depth <= depths[-1]:
                depths.pop()
                scopes.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--dut", default="puv_tb/dut")
    parser.add_argument("--quadrants", type=int, default=4)
    parser.add_argument("--out", required=True, help="folder for top.tsv and quad0.tsv ...")
    args = parser.parse_args()

    header = pathlib.Path(args.saif).read_text(errors="replace")[:2000]
    scale_match = re.search(r"\(TIMESCALE\s+(\S+)\)", header)
    if not scale_match or scale_match.group(1) not in SCALES:
        sys.exit(f"activity: no readable TIMESCALE in {args.saif}")
    unit_ns = SCALES[scale_match.group(1)]
    window = args.to_ns - args.from_ns
    if window <= 0:
        sys.exit("activity: empty window")

    # Before $dumpvars the writer counts the time as low, and it counts the first value at the
    # start of the window as a transition. So the high time is taken as it stands, and a bit
    # that never leaves one level in the window gets no transitions.
    dut = args.dut.split("/")
    tables = {"top": []}
    for q in range(args.quadrants):
        tables[f"quad{q}"] = []
    unknown_bits = 0
    for scopes, name, high, unknown, toggles in read_saif(args.saif):
        if scopes[:len(dut)] != dut:
            continue
        inner = scopes[len(dut):]
        if inner and re.fullmatch(r"u_quad\d+", inner[0]):
            table = "quad" + inner[0][len("u_quad"):]
            inner = inner[1:]
        else:
            table = "top"
        if table not in tables:
            continue
        high_ns = high * unit_ns
        if unknown:
            unknown_bits += 1
        if high_ns <= 0 or high_ns >= window * 0.9999:
            toggles = 0
        density = toggles / window
        duty = min(max(high_ns / window, 0.0), 1.0)
        tables[table].append((".".join(inner + [name]), density, duty))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for table, rows in tables.items():
        if not rows:
            sys.exit(f"activity: no signals for {table} under {args.dut}")
        with open(out / f"{table}.tsv", "w") as file:
            file.write(f"# window_ns {args.from_ns:.1f} {args.to_ns:.1f}\n")
            for name, density, duty in rows:
                file.write(f"{name} {density:.6g} {duty:.6g}\n")
        print(f"{table}: {len(rows)} bits")
    if unknown_bits:
        print(f"activity: {unknown_bits} bits spend time at X in the window")


if __name__ == "__main__":
    main()
