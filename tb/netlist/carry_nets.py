"""Give every carry out that synthesis left unconnected a net of its own.

flow/carry_out.py ties an unread CCU2C carry out to x for nextpnr, and yosys
read_json refuses an output tied to a constant, so the testbench reads a copy in
which each such carry out drives a fresh net that nothing reads.
"""
import json
import sys


def main(source, target):
    with open(source) as handle:
        design = json.load(handle)
    modules = design.get("modules")
    if not modules:
        sys.exit(f"carry_nets: no modules in {source}")
    count = 0
    for module in modules.values():
        bits = [bit for net in module.get("netnames", {}).values() for bit in net["bits"]]
        for cell in module.get("cells", {}).values():
            for connection in cell["connections"].values():
                bits.extend(connection)
        fresh = max([bit for bit in bits if isinstance(bit, int)], default=1) + 1
        for cell in module.get("cells", {}).values():
            if cell["type"] == "CCU2C" and cell["connections"].get("COUT") == ["x"]:
                cell["connections"]["COUT"] = [fresh]
                fresh += 1
                count += 1
    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"carry_nets: {count} carry outs given a net")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: carry_nets.py olinda.json out.json")
    main(sys.argv[1], sys.argv[2])
