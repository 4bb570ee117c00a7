import json
import os

DEVICE_DB = os.environ.get(
    "TRELLIS_DB", "/usr/local/share/trellis/database") + "/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

LINK_SIGNALS = ["rxc", "rx_ctl", "rxd", "txc", "tx_ctl", "txd"]

# side, banks, IO_TYPE; links 0 to 2 of a side go in the first bank
SIDES = {
    "phy":  {"banks": (7, 6), "io_type": "LVCMOS18", "vccio": 1.8},
    "chip": {"banks": (2, 3), "io_type": "LVCMOS25", "vccio": 2.5},
}
MISC = {"banks": (0, 1), "io_type": "LVCMOS33", "vccio": 3.3}

IO_TYPE_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8,
                 "LVCMOS15": 1.5, "LVCMOS12": 1.2}


def load_package(path=DEVICE_DB, package=PACKAGE):
    """pin name -> dict(bank, row, col, pio, function)"""
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, site in database["packages"][package].items():
        key = (site["row"], site["col"], site["pio"])
        meta = metadata.get(key)
        if meta is None:
            continue
        pins[name] = {"bank": meta["bank"], "row": site["row"], "col": site["col"],
                      "pio": site["pio"], "function": meta.get("function", "")}
    return pins


def is_clock_pin(function):
    return function.startswith("PCLKT") or function.startswith("GR_PCLK")


def is_pll_input(function):
    return "GPLL" in function and function.endswith("T_IN")


def port_group(port):
    """requirement group of a top-level port name: (side or 'misc', link or None)"""
    base = port.split("[")[0]
    for side in SIDES:
        if base.startswith(side + "_"):
            return side, base[len(side) + 1:]
    return "misc", base
