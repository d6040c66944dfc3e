import argparse
import re
import sys


class ViewError(Exception):
    pass


# LEF
def lef_ports(path, cell):
    ports = {}
    supplies = {}
    macro = None
    pin = None
    found = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                found = found or macro == cell
            elif macro != cell:
                continue
            elif words[0] == "PIN" and pin is None:
                pin = {"name": words[1], "direction": None, "use": "signal"}
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1].lower()
            elif words[0] == "END" and pin is not None and words[1:2] == [pin["name"]]:
                if pin["direction"] is None:
                    raise ViewError(f"{path}:{number}: pin {pin['name']} has no direction")
                target = supplies if pin["use"] in ("power", "ground") else ports
                if pin["name"] in target:
                    raise ViewError(f"{path}:{number}: pin {pin['name']} given twice")
                target[pin["name"]] = pin["direction"] if target is ports else pin["use"]
                pin = None
            elif words[0] == "END" and words[1:2] == [cell]:
                macro = None
    if not found:
        raise ViewError(f"{path}: no MACRO {cell}")
    if pin is not None:
        raise ViewError(f"{path}: pin {pin['name']} is not closed")
    return ports, supplies


# LIBERTY
# The file is read as nested groups. A simple attribute ends at its semicolon
# or at the end of its line, since write_timing_model leaves the semicolon
# off the area. A statement that fits neither a group nor an attribute stops
# the check.
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ViewError(f"{path}: cannot read at offset {position}")
        position = match.end()
        token = match.group()
        if token[0].isspace():
            if "\n" in token:
                yield "\n"
        elif not token.startswith(("/*", "//", "\\\n")):
            yield token
    if position != len(text):
        raise ViewError(f"{path}: cannot read at offset {position}")


def liberty_groups(path):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read(), path))
    root = {"kind": None, "name": None, "attributes": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("\n", ";"):
            index += 1
            continue
        if token == "}":
            if len(stack) == 1:
                raise ViewError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}", "\n"):
                end += 1
            if end == index + 2:
                raise ViewError(f"{path}: attribute {token} has no value")
            value = " ".join(tokens[index + 2:end]).strip('"')
            stack[-1]["attributes"][token] = value
            index = end + 1 if end < len(tokens) and tokens[end] in (";", "\n") else end
            continue
        if following == "(":
            end = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 2:end] if word not in (",", "\n")]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"kind": token, "name": arguments[0] if arguments else "",
                         "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            continue
        raise ViewError(f"{path}: unexpected '{token}' in {stack[-1]['kind']} {stack[-1]['name']}")
    if len(stack) != 1:
        raise ViewError(f"{path}: unbalanced braces")
    return root


def bus_bits(types, bus, path):
    name = bus["attributes"].get("bus_type")
    if name not in types:
        raise ViewError(f"{path}: bus {bus['name']} has no type {name}")
    attributes = types[name]
    try:
        first = int(attributes["bit_from"])
        last = int(attributes["bit_to"])
    except (KeyError, ValueError):
        raise ViewError(f"{path}: type {name} has no bit_from and bit_to")
    step = 1 if last >= first else -1
    return [f"{bus['name']}[{bit}]" for bit in range(first, last + step, step)]


# {pin: kinds}: setup_rise, hold_fall, recovery_rise and the like for each
# constraint, edge for an arc from a clock edge, clock for a clock pin.
def pin_arcs(group):
    kinds = set()
    if group["attributes"].get("clock") == "true":
        kinds.add("clock")
    for timing in group["groups"]:
        if timing["kind"] != "timing":
            continue
        kind = re.sub(r"_(rising|falling)$", "", timing["attributes"].get("timing_type", "combinational"))
        if kind in ("rising_edge", "falling_edge"):
            kinds.add("edge")
        for table in timing["groups"]:
            if table["kind"] in ("rise_constraint", "fall_constraint"):
                kinds.add(f"{kind}_{table['kind'].split('_')[0]}")
    return kinds


def liberty_ports(path, cell, arcs=None):
    root = liberty_groups(path)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: expected one library group, found {len(libraries)}")
    library = libraries[0]
    types = {group["name"]: group["attributes"] for group in library["groups"] if group["kind"] == "type"}
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["name"] == cell]
    if len(cells) != 1:
        raise ViewError(f"{path}: expected one cell {cell}, found {len(cells)}")
    ports = {}

    def add(name, direction):
        if direction is None:
            raise ViewError(f"{path}: pin {name} has no direction")
        if name in ports:
            raise ViewError(f"{path}: pin {name} given twice")
        ports[name] = direction

    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            add(group["name"], group["attributes"].get("direction"))
            if arcs is not None:
                arcs[group["name"]] = pin_arcs(group)
        elif group["kind"] == "bus":
            direction = group["attributes"].get("direction")
            bits = bus_bits(types, group, path)
            members = {member["name"]: member for member in group["groups"] if member["kind"] == "pin"}
            for name in members:
                if name not in bits:
                    raise ViewError(f"{path}: pin {name} lies outside bus {group['name']}")
            for bit in bits:
                member = members.get(bit)
                add(bit, member["attributes"].get("direction", direction) if member else direction)
                if arcs is not None:
                    arcs[bit] = pin_arcs(group) | (pin_arcs(member) if member else set())
    return ports


# Every input but the clocks, the held ports and the bits that the netlist
# leaves unconnected needs setup and hold at both edges, or recovery and
# removal at its release for an asynchronous one, every output an arc from a
# clock edge, and every clock its flag.
def missing_arcs(path, ports, arcs, clocks, held, resets, unconnected):
    missing = []
    for name, direction in sorted(ports.items()):
        kinds = arcs.get(name, set())
        if name in clocks:
            wanted = ["clock"]
        elif name in held or name in unconnected:
            wanted = []
        elif name in resets:
            wanted = ["recovery_rise", "removal_rise"]
        elif direction == "input":
            wanted = ["setup_rise", "setup_fall", "hold_rise", "hold_fall"]
        else:
            wanted = ["edge"]
        missing += [f"{name} has no {kind} in {path}" for kind in wanted if kind not in kinds]
    for name in clocks + held + resets:
        if name not in ports:
            missing.append(f"{name} is not a port of {path}")
    return missing


# NETLIST
def netlist_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ViewError(f"{path}: no module {module}")
    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
    declared = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        declaration = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)",
                                   statement.strip(), re.S)
        if not declaration:
            raise ViewError(f"{path}: cannot read the declaration '{statement.strip()}'")
        direction, first, last, names = declaration.groups()
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                raise ViewError(f"{path}: cannot read the port name '{name}'")
            declared[name] = (direction, first, last)
    ports = {}
    buses = {}
    for name in header:
        if name not in declared:
            raise ViewError(f"{path}: port {name} of module {module} has no direction")
        direction, first, last = declared[name]
        if first is None:
            ports[name] = direction
            continue
        first, last = int(first), int(last)
        step = 1 if last >= first else -1
        buses[name] = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        for bit in buses[name]:
            ports[bit] = direction
    extra = set(declared) - set(header)
    if extra:
        raise ViewError(f"{path}: {', '.join(sorted(extra))} declared but not in the port list of {module}")

    # Port bits that the module body names outside the declarations; a whole
    # bus named counts for every bit.
    used = set()
    for statement in match.group(2).split(";"):
        if statement.split()[:1] in (["input"], ["output"], ["inout"], ["wire"]):
            continue
        for name, index in re.findall(r"([A-Za-z_][A-Za-z0-9_$]*)\s*(\[\s*\d+\s*\])?", statement):
            if index:
                used.add(f"{name}[{index.strip('[] ')}]")
            elif name in buses:
                used.update(buses[name])
            else:
                used.add(name)
    unconnected = [name for name in ports if name not in used]

    # Outputs driven by a tie cell, directly or through an assignment, are
    # constants without arcs.
    body = match.group(2)
    ties = set()
    for cell, connections in re.findall(r"\b(TIE(?:HI|LO)\w*)\s+\S+\s*\((.*?)\)\s*;", body, re.S):
        ties.update(name.replace(" ", "") for name in re.findall(r"\.\w+\s*\(\s*([^()]*?)\s*\)", connections))
    for target, source in re.findall(r"\bassign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;", body):
        if source.replace(" ", "") in ties:
            ties.add(target.replace(" ", ""))
    constant = [name for name in ports if ports[name] == "output" and name in ties]
    return ports, sorted(unconnected + constant)


# COMPARISON
def compare(views, reference):
    problems = []
    names = sorted(set().union(*(ports.keys() for ports in views.values())))
    for name in names:
        directions = {label: ports.get(name) for label, ports in views.items()}
        missing = [label for label, direction in directions.items() if direction is None]
        if missing:
            problems.append(f"{name} missing in {', '.join(missing)}")
            continue
        expected = directions[reference]
        wrong = [f"{label} {direction}" for label, direction in directions.items() if direction != expected]
        if wrong:
            problems.append(f"{name} is {expected} in {reference} but {', '.join(wrong)}")
    return names, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clocks", nargs="*", default=[])
    parser.add_argument("--held", nargs="*", default=[])
    parser.add_argument("--resets", nargs="*", default=[])
    arguments = parser.parse_args()
    try:
        views = {}
        views[arguments.netlist], unconnected = netlist_ports(arguments.netlist, arguments.cell)
        lef, supplies = lef_ports(arguments.lef, arguments.cell)
        views[arguments.lef] = lef
        arcs = {}
        for lib in arguments.lib:
            arcs[lib] = {}
            views[lib] = liberty_ports(lib, arguments.cell, arcs[lib])
    except (OSError, ViewError) as error:
        print(f"ERROR view ports: {error}")
        return 2
    # write_timing_model lists the database's supply ports as pins, which
    # the LEF gives as supply pins, so they are left out of every view.
    for lib in arguments.lib:
        for name in supplies:
            views[lib].pop(name, None)
    problems = []
    for lib in arguments.lib:
        problems += missing_arcs(lib, views[lib], arcs[lib], arguments.clocks, arguments.held, arguments.resets,
                                 unconnected)
    for name, use in (("VDD", "power"), ("VSS", "ground")):
        if supplies.get(name) != use:
            problems.append(f"{arguments.lef} has no {use} pin {name}")
    names, differences = compare(views, arguments.netlist)
    problems += differences
    if not names:
        problems.append("no ports found")
    for problem in problems:
        print(f"FAIL view ports: {problem}")
    if problems:
        noun = "problem" if len(problems) == 1 else "problems"
        print(f"FAIL view ports: {len(problems)} {noun} over {len(names)} port bits of {arguments.cell}")
        return 1
    print(f"PASS view ports: {len(names)} port bits of {arguments.cell} agree in name and direction "
          f"in the netlist, the LEF and {len(arguments.lib)} Liberty views, each timed")
    if unconnected:
        print(f"NOTE view ports: {len(unconnected)} port bits unconnected or tied in the netlist, without arcs: "
              f"{', '.join(unconnected)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
