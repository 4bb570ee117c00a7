from dataclasses import dataclass

from .crc import fcs_ok


@dataclass
class IngressResult:
    forwarded: bool
    frame: bytes
    time_valid: bool
    framing_error: bool
    fcs_error: bool


def find_sfd(wire):
    # the preamble is any run of 0x55 and must be closed by 0xd5
    index = 0
    while index < len(wire) and wire[index] == 0x55:
        index += 1
    if index < len(wire) and wire[index] == 0xD5:
        return index + 1
    return -1


def ingress(wire, rx_error=-1, stamps_enabled=True, time_set=True):
    wire = bytes(wire)
    start = find_sfd(wire)
    if start < 0 or start >= len(wire):
        return IngressResult(False, b"", False, True, False)
    frame = wire[start:]
    error = not fcs_ok(frame) or 0 <= rx_error < len(wire)
    return IngressResult(True, frame, stamps_enabled and time_set, False, error)


def chip_expected(result):
    # tag bytes 1 to 7 are left zero, the testbench checks them against its own time
    return bytes([0xB1]) + bytes(7) + result.frame
