#!/usr/bin/env python3
import json
import re
import sys

stat_file, report = sys.argv[1], sys.argv[2]
modules = json.load(open(stat_file))["modules"]
cells = {name.lstrip("\\"): data for name, data in modules.items()}
if not cells:
    sys.exit(f"{stat_file}: no modules")


def family(name):
    return name.split("$")[0]


def totals(name):
    std = flops = macros = 0
    for cell_type, count in cells[name]["num_cells_by_type"].items():
        cell_type = cell_type.lstrip("\\")
        if cell_type in cells:
            sub_std, sub_flops, sub_macros = totals(cell_type)
            std += count * sub_std
            flops += count * sub_flops
            macros += count * sub_macros
        elif cell_type.endswith(("_L", "_R", "_SL")) and "ASAP7" in cell_type:
            std += count
            if re.match(r"(DFF|SDF|ASYNC)", cell_type):
                flops += count
        else:
            macros += count
    return std, flops, macros


instances = {}
for name in cells:
    instances.setdefault(family(name), []).append(name)

top = [name for name in cells if "$" not in name and not any(
    name == cell_type.lstrip("\\")
    for data in cells.values() for cell_type in data["num_cells_by_type"])]
if len(top) != 1:
    sys.exit(f"{stat_file}: expected one top module, found {top}")

rows = []
for name, members in sorted(instances.items()):
    std = flops = macros = 0
    for member in members:
        member_std, member_flops, member_macros = totals(member)
        std += member_std
        flops += member_flops
        macros += member_macros
    rows.append((name, len(members), std, flops, macros))

top_std, top_flops, top_macros = totals(top[0])
with open(report, "w") as handle:
    handle.write(f"Cells by module of {top[0]}, submodules included, standard cells only\n")
    handle.write(f"  Cells {top_std}, flops {top_flops}, macros and blocks {top_macros}\n\n")
    handle.write(f"{'module':32} {'instances':>9} {'cells':>8} {'flops':>7} {'macros':>6}\n")
    for name, count, std, flops, macros in rows:
        handle.write(f"{name:32} {count:9} {std:8} {flops:7} {macros:6}\n")
print(open(report).read())
