#!/usr/bin/env python3
import argparse
import sys

import pinplan

COMMAND = "python3 scripts/make_pinout.py -o constraints/olinda.lpf"


def distance(pin, anchor):
    return (abs(pin["row"] - anchor["row"]) + abs(pin["col"] - anchor["col"]), pin["pio"])


def assign_bank(pins, bank, links):
    """three links in one bank, each grouped around its own receive clock pin"""
    in_bank = {name: pin for name, pin in pins.items() if pin["bank"] == bank}
    clocks = sorted((name for name, pin in in_bank.items()
                     if pinplan.is_clock_pin(pin["function"])),
                    key=lambda name: (-in_bank[name]["row"], in_bank[name]["pio"]))
    # ordinary pins only for data, so the spare clock pin, VREF and PLL pins stay free
    free = {name for name, pin in in_bank.items() if not pin["function"]}
    if len(clocks) < len(links):
        sys.exit("bank %d has %d clock pins for %d links" % (bank, len(clocks), len(links)))

    placed = {}
    for link, rxc in zip(links, clocks):
        anchor = in_bank[rxc]
        placed[link] = {"rxc": rxc}
        order = sorted(free, key=lambda name: distance(in_bank[name], anchor))
        wanted = ["rx_ctl"] + ["rxd%d" % bit for bit in range(4)] + \
                 ["txc", "tx_ctl"] + ["txd%d" % bit for bit in range(4)]
        if len(order) < len(wanted):
            sys.exit("bank %d is out of pins" % bank)
        for signal, name in zip(wanted, order):
            placed[link][signal] = name
            free.discard(name)
    return placed


def nearest(pins, bank, anchor_name, count, used):
    anchor = pins[anchor_name]
    choice = sorted((name for name, pin in pins.items()
                     if pin["bank"] == bank and not pin["function"] and name not in used),
                    key=lambda name: distance(pins[name], anchor))
    return choice[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--db", default=pinplan.DEVICE_DB)
    args = parser.parse_args()
    pins = pinplan.load_package(args.db)

    lines = ["# generated from the Trellis package data by: %s" % COMMAND, ""]

    # clocks
    lines += ["FREQUENCY PORT \"osc_25m\" 25.0 MHz;",
              "FREQUENCY NET \"clk_tx\" 125.0 MHz;",
              "FREQUENCY NET \"clk_proc\" 62.5 MHz;",
              "FREQUENCY PORT \"spi_sck\" 25.0 MHz;"]
    for side in ("phy", "chip"):
        for link in range(6):
            lines.append("FREQUENCY PORT \"%s_rxc[%d]\" 125.0 MHz;" % (side, link))
    lines.append("")

    # rgmii links
    for side, plan in pinplan.SIDES.items():
        for index, bank in enumerate(plan["banks"]):
            links = list(range(3 * index, 3 * index + 3))
            placed = assign_bank(pins, bank, links)
            for link in links:
                lines.append("# %s link %d, bank %d" % (side, link, bank))
                site = placed[link]
                ports = [("%s_rxc[%d]" % (side, link), site["rxc"]),
                         ("%s_rx_ctl[%d]" % (side, link), site["rx_ctl"])]
                ports += [("%s_rxd[%d]" % (side, 4 * link + bit), site["rxd%d" % bit])
                          for bit in range(4)]
                ports += [("%s_txc[%d]" % (side, link), site["txc"]),
                          ("%s_tx_ctl[%d]" % (side, link), site["tx_ctl"])]
                ports += [("%s_txd[%d]" % (side, 4 * link + bit), site["txd%d" % bit])
                          for bit in range(4)]
                for port, name in ports:
                    lines.append("LOCATE COMP \"%s\" SITE \"%s\";" % (port, name))
                for port, name in ports:
                    lines.append("IOBUF PORT \"%s\" IO_TYPE=%s;" % (port, plan["io_type"]))
                lines.append("")

    # oscillator and timing module, bank 0
    io_type = pinplan.MISC["io_type"]
    osc = next(name for name, pin in sorted(pins.items())
               if pin["bank"] == 0 and pinplan.is_pll_input(pin["function"]))
    timing = nearest(pins, 0, osc, 3, set())
    lines.append("# oscillator and timing module, bank 0")
    for port, name in [("osc_25m", osc), ("ref_10m", timing[0]), ("pps", timing[1]),
                       ("tod_rxd", timing[2])]:
        lines.append("LOCATE COMP \"%s\" SITE \"%s\";" % (port, name))
        lines.append("IOBUF PORT \"%s\" IO_TYPE=%s;" % (port, io_type))
    lines.append("")

    # host, bank 1
    sck = next(name for name, pin in sorted(pins.items(), key=lambda item: item[1]["col"])
               if pin["bank"] == 1 and pin["function"].startswith("PCLKT"))
    host = nearest(pins, 1, sck, 5, set())
    lines.append("# host spi, interrupt and reset, bank 1")
    for port, name, extra in [("spi_sck", sck, ""), ("spi_cs_n", host[0], " PULLMODE=UP"),
                              ("spi_mosi", host[1], ""), ("spi_miso", host[2], ""),
                              ("irq_n", host[3], " PULLMODE=NONE"),
                              ("rst_n", host[4], " PULLMODE=UP")]:
        lines.append("LOCATE COMP \"%s\" SITE \"%s\";" % (port, name))
        lines.append("IOBUF PORT \"%s\" IO_TYPE=%s%s;" % (port, io_type, extra))

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
