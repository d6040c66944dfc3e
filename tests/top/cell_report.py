import re
import sys

UNITS = [
    ("entry", ["ldpc_entry"]),
    ("exit", ["ldpc_exit", "ldpc_payload", "ldpc_unsat"]),
    ("APB and crossings", ["ldpc_apb", "ldpc_cdc", "ldpc_sync", "ldpc_reset_sync"]),
    ("stations", ["ldpc_cfg_station", "ldpc_reset_station"]),
    ("top glue", ["ldpc_decoder"]),
]


def main(path):
    text = open(path).read()
    blocks = re.findall(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, re.M | re.S)
    if not blocks:
        sys.exit(f"cell_report: no module sections in {path}")
    counts = {}
    flops = {}
    gates = 0
    for name, body in blocks:
        if name == "design":
            continue
        module = name.split("$")[0]
        if not re.search(r"^\s+\d+ cells$", body, re.M):
            sys.exit(f"cell_report: no cell count for {name}")
        kit = [int(n) for n in re.findall(r"^\s+(\d+)\s+\S+_ASAP7_75t_R$", body, re.M)]
        dff = [int(n) for n in re.findall(r"^\s+(\d+)\s+\S*DFF\S*_ASAP7_75t_R$", body, re.M)]
        gates += sum(int(n) for n in re.findall(r"^\s+(\d+)\s+ldpc_clock_gate$", body, re.M))
        counts[module] = counts.get(module, 0) + sum(kit)
        flops[module] = flops.get(module, 0) + sum(dff)
    known = {module for _, modules in UNITS for module in modules}
    unknown = set(counts) - known
    if unknown:
        sys.exit(f"cell_report: modules without a unit: {sorted(unknown)}")
    print(f"{'unit':20s} {'cells':>7s} {'flops':>7s}")
    total_cells = 0
    total_flops = 0
    for unit, modules in UNITS:
        cells = sum(counts.get(module, 0) for module in modules)
        dff = sum(flops.get(module, 0) for module in modules)
        total_cells += cells
        total_flops += dff
        print(f"{unit:20s} {cells:7d} {dff:7d}")
    print(f"{'total':20s} {total_cells:7d} {total_flops:7d}")
    print(f"clock gates (not counted above): {gates}")


if __name__ == "__main__":
    main(sys.argv[1])
