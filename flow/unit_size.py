#!/usr/bin/env python3
"""Cell counts of the design's units in a hierarchical yosys netlist, and their growth
against a base netlist."""

import argparse
import json
import sys

COUNTED = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD")

# logic cells (TRELLIS_COMB) that each cell takes once packed, before the packer's
# carry feed-ins and feed-outs, which are not counted
LOGIC_CELLS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}

# unit name, module name, required parameters
UNITS = [
    ("egress_rewriter", "egress_rewriter", {}),
    ("counters", "counters", {}),
    ("mac_tx, PHY side", "mac_tx", {"CHIP_LINK": 0}),
    ("mac_tx, chip side", "mac_tx", {"CHIP_LINK": 1}),
    ("time_unit", "time_unit", {}),
    ("reg_bus", "reg_bus", {}),
]

BOUNDED = ("egress_rewriter", "counters")


def module_name(name, module):
    hdlname = module.get("attributes", {}).get("hdlname")
    if hdlname:
        return hdlname
    if name.startswith("$paramod"):
        return name.split("\\")[1]
    return name


def parameter(module, key):
    value = module.get("parameter_default_values", {}).get(key)
    if value is None:
        return None
    return int(value, 2) if set(value) <= {"0", "1"} else value


def subtree_counts(modules, name, memo):
    if name in memo:
        return memo[name]
    counts = dict.fromkeys(COUNTED, 0)
    for cell in modules[name]["cells"].values():
        kind = cell["type"]
        if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
            for key, value in subtree_counts(modules, kind, memo).items():
                counts[key] += value
        elif kind in counts:
            counts[kind] += 1
    memo[name] = counts
    return counts


def unit_counts(path, weigh):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    memo = {}
    result = {}
    for unit, wanted, params in UNITS:
        found = []
        for name, module in modules.items():
            if module_name(name, module) != wanted:
                continue
            if any(parameter(module, key) != value for key, value in params.items()):
                continue
            found.append(subtree_counts(modules, name, memo))
        if not found:
            raise SystemExit(f"unit_size: FAIL, no module for {unit} in {path}")
        # parameter variants of one unit (the rewriter's port number) differ by a
        # few constants, so the largest one stands for the unit
        result[unit] = max(found, key=weigh)
    return result


def logic_cells(counts):
    return sum(weight * counts[kind] for kind, weight in LOGIC_CELLS.items())


def lut4(counts):
    return counts["LUT4"]


def growth(before, after, unit, measure):
    if before == 0:
        raise SystemExit(f"unit_size: FAIL, {unit} has no {measure} in the base")
    return (after / before - 1) * 100


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--base", help="netlist of the base release's RTL through this flow")
    parser.add_argument("--base-own-flow", help="netlist of the base release by its own flow")
    parser.add_argument("--limit", type=float, default=1.10,
                        help="largest logic cell ratio of a bounded unit to its base")
    args = parser.parse_args()

    if not args.base:
        current = unit_counts(args.netlist, logic_cells)
        print("| Unit | Logic cells | " + " | ".join(COUNTED) + " |")
        print("|---|" + "---|" * (len(COUNTED) + 1))
        for unit, counts in current.items():
            print(f"| {unit} | {logic_cells(counts)} | "
                  + " | ".join(str(counts[key]) for key in COUNTED) + " |")
        return 0
    if not args.base_own_flow:
        parser.error("--base needs --base-own-flow for the LUT4 columns")

    current = unit_counts(args.netlist, logic_cells)
    base = unit_counts(args.base, logic_cells)
    current_lut4 = unit_counts(args.netlist, lut4)
    base_lut4 = unit_counts(args.base_own_flow, lut4)
    failed = []
    print("The bound is on logic cells (LUT4 + 2 x CCU2C + 6 x DPR16X4), with the base "
          "RTL through this flow. LUT4 alone, each tree by its own flow, is on record only.")
    print()
    print("| Unit | Cells base | Cells now | Growth | Bound | LUT4 base, own flow | LUT4 now "
          "| LUT4 growth | FF base | FF now | DP16KD base | DP16KD now |")
    print("|---|" + "---|" * 11)
    for unit in current:
        before, after = base[unit], current[unit]
        cells_before, cells_after = logic_cells(before), logic_cells(after)
        cells_growth = growth(cells_before, cells_after, unit, "logic cells")
        lut4_before, lut4_after = base_lut4[unit]["LUT4"], current_lut4[unit]["LUT4"]
        lut4_growth = growth(lut4_before, lut4_after, unit, "LUT4")
        bound = f"{(args.limit - 1) * 100:.0f}%" if unit in BOUNDED else "none"
        if unit in BOUNDED and cells_after > args.limit * cells_before:
            failed.append(f"{unit} {cells_after} logic cells against {cells_before}")
        print(f"| {unit} | {cells_before} | {cells_after} | {cells_growth:+.1f}% | {bound} "
              f"| {lut4_before} | {lut4_after} | {lut4_growth:+.1f}% "
              f"| {before['TRELLIS_FF']} | {after['TRELLIS_FF']} "
              f"| {before['DP16KD']} | {after['DP16KD']} |")
    if failed:
        print("unit_size: FAIL, above the bound: " + ", ".join(failed))
        return 1
    print("unit_size: PASS, " + " and ".join(BOUNDED) + " within the bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
