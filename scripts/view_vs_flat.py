#!/usr/bin/env python3
"""Slack of the top with the partition's Liberty views against flat timing.

Reads the two tables that scripts/flat_timing.tcl writes for one mode, one
with the partitions read as their views (FLAT_VIEW_LIBS) and one with their
netlists and parasitics, and writes, for every port group and every slack
column, the worst slack of each reading with its instance and the largest
difference between the two readings of one instance, then both slacks and
their difference for every instance, and the largest difference each way. A
positive difference means that the view is optimistic against flat timing.

The tables and the output file are its three arguments, or else VIEW_TABLE,
FLAT_TABLE and VIEW_VS_FLAT_OUT in the environment. Any line that cannot be read, a group or instance that one table has and the
other lacks, or a table without rows stops the script with status 2.
"""
import os
import sys

NO_PATH = "no path"


def fail(message):
    print(f"ERROR view vs flat: {message}")
    sys.exit(2)


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = None
    rows = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if line.startswith("# Worst over the instances"):
            break
        if line.startswith("#"):
            continue
        words = line.split()
        if header is None:
            if words[:2] != ["group", "instance"]:
                fail(f"{path}:{number}: expected the header, read '{line}'")
            header = [" ".join(words[index:index + 2]) for index in range(2, len(words), 2)]
            continue
        values = []
        rest = words[2:]
        while rest:
            if rest[:2] == NO_PATH.split():
                values.append(None)
                rest = rest[2:]
                continue
            try:
                values.append(float(rest[0]))
            except ValueError:
                fail(f"{path}:{number}: cannot read '{rest[0]}' in '{line}'")
            rest = rest[1:]
        if len(words) < 2 or len(values) != len(header):
            fail(f"{path}:{number}: {len(values)} values for {len(header or [])} columns in '{line}'")
        rows[(words[0], words[1])] = values
    if header is None or not rows:
        fail(f"{path}: no table")
    return header, rows


def main():
    names = ("VIEW_TABLE", "FLAT_TABLE", "VIEW_VS_FLAT_OUT")
    if len(sys.argv) == 4:
        view_path, flat_path, out_path = sys.argv[1:]
    elif len(sys.argv) == 1 and all(os.environ.get(name) for name in names):
        view_path, flat_path, out_path = (os.environ[name] for name in names)
    else:
        fail("usage: view_vs_flat.py VIEW_TABLE FLAT_TABLE OUTPUT, or the three in " + ", ".join(names))
    view_header, view_rows = read_table(view_path)
    flat_header, flat_rows = read_table(flat_path)
    if view_header != flat_header:
        fail(f"columns differ: {view_header} against {flat_header}")
    if set(view_rows) != set(flat_rows):
        missing = sorted(set(view_rows) ^ set(flat_rows))
        fail(f"rows in one table only: {missing[:5]}")

    groups = []
    for group, _ in view_rows:
        if group not in groups:
            groups.append(group)
    lines = [
        "# Slack of the top with the partition's views against flat timing, in ps",
        "# view and flat: worst slack over the instances, with the instance;",
        "# difference: the largest of view minus flat on one instance (positive: the view is optimistic)",
        f"{'group':<10} {'column':<9} {'view':>8} {'instance':<14} {'flat':>8} {'instance':<14} {'difference':>10} {'at':<14}",
    ]
    largest = None
    for group in groups:
        keys = [key for key in view_rows if key[0] == group]
        for column, name in enumerate(view_header):
            def worst(rows):
                timed = [(rows[key][column], key[1]) for key in keys if rows[key][column] is not None]
                return min(timed) if timed else (None, "-")
            view_slack, view_at = worst(view_rows)
            flat_slack, flat_at = worst(flat_rows)
            differences = [(view_rows[key][column] - flat_rows[key][column], key[1]) for key in keys
                           if view_rows[key][column] is not None and flat_rows[key][column] is not None]
            difference, difference_at = max(differences, key=lambda item: abs(item[0])) if differences else (None, "-")
            if difference is not None and (largest is None or abs(difference) > abs(largest[0])):
                largest = (difference, group, name, difference_at)

            def cell(value):
                return f"{NO_PATH:>8}" if value is None else f"{value:8.1f}"
            lines.append(f"{group:<10} {name:<9} {cell(view_slack)} {view_at:<14} {cell(flat_slack)} {flat_at:<14} "
                         f"{'-' if difference is None else f'{difference:.1f}':>10} {difference_at:<14}")
    if largest is None:
        fail("no group is timed in both tables")

    # Every instance and column, and the largest difference each way.
    lines += ["", "# Each instance: view, flat and their difference, in ps",
              f"{'group':<10} {'instance':<14} " + " ".join(f"{name:>26}" for name in view_header),
              f"{'':<10} {'':<14} " + " ".join(f"{'view':>8} {'flat':>8} {'diff':>8}" for _ in view_header)]
    extremes = {}
    for key in view_rows:
        cells = []
        for column, name in enumerate(view_header):
            view_slack, flat_slack = view_rows[key][column], flat_rows[key][column]
            if view_slack is None or flat_slack is None:
                cells.append(f"{NO_PATH if view_slack is None else f'{view_slack:.1f}':>8} "
                             f"{NO_PATH if flat_slack is None else f'{flat_slack:.1f}':>8} {'-':>8}")
                continue
            difference = view_slack - flat_slack
            for sign in (1, -1):
                if sign * difference > sign * extremes.get(sign, (sign * -1e30,))[0]:
                    extremes[sign] = (difference, key[0], name, key[1])
            cells.append(f"{view_slack:8.1f} {flat_slack:8.1f} {difference:8.1f}")
        lines.append(f"{key[0]:<10} {key[1]:<14} " + " ".join(cells))
    lines += ["", f"# largest difference {largest[0]:.1f} ps: {largest[1]} {largest[2]} at {largest[3]}"]
    for sign, word in ((1, "optimistic"), (-1, "pessimistic")):
        difference, group, name, instance = extremes[sign]
        lines.append(f"# most {word} {difference:.1f} ps: {group} {name} at {instance}")
    text = "\n".join(lines) + "\n"
    with open(out_path, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
