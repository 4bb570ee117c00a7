"""Leave the carry out of a CCU2C unconnected where nothing reads it.

nextpnr-ecp5 gives every carry chain whose last carry out has a net a feed-out
cell, even when no cell or port reads that net, so an unread carry out costs one
logic cell. The netlist is rewritten in place.
"""
import argparse
import json
import sys


def cut(design):
    count = 0
    for name, module in design.get("modules", {}).items():
        cells = module.get("cells")
        if cells is None:
            raise ValueError(f"module {name} has no cell list")
        read = set()
        for port in module.get("ports", {}).values():
            if port["direction"] != "input":
                read.update(bit for bit in port["bits"] if isinstance(bit, int))
        for cell_name, cell in cells.items():
            directions = cell.get("port_directions")
            if directions is None and cell["type"] == "CCU2C":
                raise ValueError(f"cell {cell_name} has no port directions")
            for port, bits in cell["connections"].items():
                if (directions or {}).get(port) != "output":
                    read.update(bit for bit in bits if isinstance(bit, int))
        for cell_name, cell in cells.items():
            if cell["type"] != "CCU2C":
                continue
            bits = cell["connections"].get("COUT")
            if bits is None or len(bits) != 1:
                raise ValueError(f"cell {cell_name} has no single COUT connection")
            if isinstance(bits[0], int) and bits[0] not in read:
                cell["connections"]["COUT"] = ["x"]
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        design = json.load(handle)
    if not design.get("modules"):
        sys.exit(f"carry_out: no modules in {args.netlist}")
    try:
        count = cut(design)
    except (KeyError, ValueError) as error:
        sys.exit(f"carry_out: {error}")
    with open(args.netlist, "w") as handle:
        json.dump(design, handle)
    print(f"carry_out: {count} unread carry outs left unconnected")


if __name__ == "__main__":
    main()
