#!/usr/bin/env python3
import os
import re
import sys


def fail(message):
    print(f"ERROR handoff read selftest: {message}", file=sys.stderr)
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def port_table(path):
    """Columns, and the slacks of each port by group, None without a path."""
    header = None
    table = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.replace("no path", "none").split()
        if header is None:
            header = [" ".join(words[index:index + 2]) for index in range(2, len(words), 2)]
            if words[:2] != ["group", "port"] or "setup SS" not in header:
                fail(f"{path}:{number}: expected the header, read '{line}'")
            continue
        if len(words) != 2 + len(header):
            fail(f"{path}:{number}: unparsed line '{line}'")
        slacks = []
        for value in words[2:]:
            try:
                slacks.append(None if value == "none" else float(value))
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line}'")
        table.setdefault(words[0], {})[words[1]] = slacks
    if header is None or not table:
        fail(f"{path}: no ports")
    return header, table


def write_reference(path, block, header, table):
    """The groups' worst slacks of a clean run, as flat timing writes them."""
    lines = ["# Reference of the self-test, the worst slack in ps of each group of a clean run",
             "%-10s %-14s %s" % ("group", "instance", " ".join("%10s" % name for name in header))]
    for group, ports in table.items():
        cells = []
        for index in range(len(header)):
            timed = [slacks[index] for slacks in ports.values() if slacks[index] is not None]
            cells.append("%10.1f" % min(timed) if timed else "%10s" % "no path")
        lines.append("%-10s %-14s %s" % (group, block, " ".join(cells)))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def pin_group(text, port):
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(port), text)
    if not match:
        return None
    return match.start(), group_end(text, match.start())


def halve_arc(text, port):
    """The port's clock-to-output delay or setup check halved, if that makes
    the view optimistic in setup: every value halved must be positive."""
    found = pin_group(text, port)
    if found is None:
        return None
    start, end = found
    pin = text[start:end]
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin):
        body_end = group_end(pin, timing.start())
        body = pin[timing.start():body_end]
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)", body)
        kind = kind.group(1) if kind else "combinational"
        if kind in ("rising_edge", "falling_edge"):
            tables = ("cell_rise", "cell_fall")
        elif kind.startswith(("setup_", "recovery_")):
            tables = ("rise_constraint", "fall_constraint")
        else:
            continue
        changed = body
        count = 0
        for name in tables:
            for table in re.finditer(r"\b%s\s*\([^)]*\)\s*\{" % name, changed):
                table_end = group_end(changed, table.start())
                group = changed[table.start():table_end]
                values = re.search(r"values\s*\((.*?)\)\s*;", group, re.S)
                numbers = [float(value) for value in re.findall(r"[-+0-9.eE]+", values.group(1))]
                if not numbers or min(numbers) <= 0:
                    return None
                halved = re.sub(r"[-+0-9.eE]+", lambda number: f"{float(number.group(0)) / 2:.5f}", values.group(1))
                group = group[:values.start(1)] + halved + group[values.end(1):]
                changed = changed[:table.start()] + group + changed[table_end:]
                count += 1
        if count:
            pin = pin[:timing.start()] + changed + pin[body_end:]
            return text[:start] + pin + text[end:], kind
    return None


def linked_copy(source, target, changed):
    os.makedirs(target, exist_ok=True)
    for name in sorted(os.listdir(source)):
        path = os.path.join(source, name)
        if os.path.isfile(path) and name not in changed:
            os.symlink(os.path.abspath(path), os.path.join(target, name))
    for name, text in changed.items():
        with open(os.path.join(target, name), "w") as handle:
            handle.write(text)


def main():
    if len(sys.argv) != 7:
        fail("usage: handoff_read_selftest.py HANDOFF BLOCK PORT_TABLE REFERENCE ARC_COPY PORT_COPY")
    handoff, block, ports, reference, arc_copy, port_copy = sys.argv[1:]
    header, table = port_table(ports)
    write_reference(reference, block, header, table)

    # The port whose setup slack at SS lies furthest below the rest of its
    # group, so that its group's worst must move when its arc is halved.
    column = header.index("setup SS")
    candidates = []
    for group, ports_slacks in table.items():
        timed = sorted((slacks[column], port) for port, slacks in ports_slacks.items() if slacks[column] is not None)
        if not timed:
            continue
        gap = timed[1][0] - timed[0][0] if len(timed) > 1 else float("inf")
        candidates.append((gap, group, timed[0][1]))
    liberty_name = f"{block}_SS.lib"
    liberty = read(os.path.join(handoff, liberty_name))
    halved = None
    for gap, group, port in sorted(candidates, reverse=True):
        if gap <= 2.0:
            break
        halved = halve_arc(liberty, port)
        if halved is not None:
            break
    if halved is None:
        fail(f"no port whose arc can be halved stands more than 2 ps below the rest of its group in {ports}")
    text, kind = halved
    linked_copy(handoff, arc_copy, {liberty_name: text})
    place = f"{gap:.1f} ps below the next port of {group}" if gap != float("inf") else f"the only port of {group}"
    print(f"# {liberty_name}: the {kind} arc of {port} halved, {place}",
          file=sys.stderr)
    print(f"{os.path.basename(arc_copy)} block FAIL block func {group} setup SS:")

    lef_name = f"{block}.lef"
    lef = read(os.path.join(handoff, lef_name))
    match = re.search(r"^\s*PIN\s+%s\s*$.*?^\s*END\s+%s\s*$\n?" % (re.escape(port), re.escape(port)), lef, re.M | re.S)
    if not match:
        fail(f"no PIN {port} in {lef_name}")
    linked_copy(handoff, port_copy, {lef_name: lef[:match.start()] + lef[match.end():]})
    print(f"# {lef_name}: PIN {port} removed", file=sys.stderr)
    print(f"{os.path.basename(port_copy)} lef FAIL lef {lef_name} misses 1: {port};")


if __name__ == "__main__":
    main()
