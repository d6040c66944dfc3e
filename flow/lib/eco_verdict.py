#!/usr/bin/env python3
"""Verdict on one extraction of the top's ECO.

Reads the figures line that extract_top.tcl writes (eco_figures.tcl: setup
WNS at SS, hold WNS at FF and at SS in ps, slew violators, capacitance
violators, instances, router markers) and prints what it finds.

Exit status: 0 when nothing is left to repair, 1 when a figure calls for
another round, 2 when the file cannot be read as one such line.
"""
import math
import sys

LABELS = ("setup WNS SS (ps)", "hold WNS FF (ps)", "hold WNS SS (ps)", "slew violators",
          "capacitance violators", "instances", "router markers")


def fail(message):
    print(f"eco verdict: {message}")
    sys.exit(2)


def main():
    if len(sys.argv) != 2:
        fail("usage: eco_verdict.py FIGURES")
    path = sys.argv[1]
    try:
        with open(path) as handle:
            lines = [line for line in handle.read().splitlines() if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if len(lines) != 1:
        fail(f"{path}: {len(lines)} lines, one expected")
    fields = lines[0].split()
    if len(fields) != len(LABELS):
        fail(f"{path}: {len(fields)} figures, {len(LABELS)} expected")
    try:
        slacks = [float(field) for field in fields[:3]]
        counts = [int(field) for field in fields[3:]]
    except ValueError:
        fail(f"{path}: a figure is not a number: {lines[0]}")
    if not all(math.isfinite(value) for value in slacks):
        fail(f"{path}: a slack is not finite: {lines[0]}")
    misses = [f"{label} {value:.1f}" for label, value in zip(LABELS[:3], slacks) if value < 0]
    misses += [f"{label} {value}" for label, value in zip(LABELS[3:], counts)
               if value > 0 and label != "instances"]
    if misses:
        print(f"eco verdict: another round: {', '.join(misses)}")
        sys.exit(1)
    print("eco verdict: clean: " + ", ".join(f"{label} {field}" for label, field in zip(LABELS, fields)))


main()
