import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def split_comment(line):
    position = line.find("//")
    if position < 0:
        return line, ""
    return line[:position], line[position:]


def replace_span(text, start, end, new):
    return text[:start] + new + text[end:]


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def condition_spans(code):
    """(start, end) of the text inside the parentheses of every if on the line"""
    spans = []
    for match in re.finditer(r"\bif\s*\(", code):
        open_at = match.end() - 1
        close_at = closing_paren(code, open_at)
        if close_at > 0:
            spans.append((open_at + 1, close_at))
    return spans


# rtl

# loop headers are left alone, because a fault there hangs elaboration
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|reg|integer|genvar|module|"
                         r"parameter|localparam|`|initial|endmodule|function|task|for)\b")

NUMBER = re.compile(r"(?<![\w'$.])(\d+)?'([bdhBDH])([0-9a-fA-F_]+)|(?<![\w'$.])(\d+)(?![\w'.])")


def rtl_code(line):
    code, comment = split_comment(line)
    if DECLARATION.match(code) or not code.strip():
        return None, comment
    return code, comment


def invert_condition(line, context=None):
    code, comment = rtl_code(line)
    if code is None:
        return []
    results = []
    for start, end in condition_spans(code):
        inner = code[start:end]
        if inner.startswith("!(") and closing_paren(inner, 1) == len(inner) - 1:
            new = inner[2:-1]
        else:
            new = "!(" + inner + ")"
        results.append(replace_span(code, start, end, new) + comment)
    return results


def swap_equality(line, context=None):
    code, comment = rtl_code(line)
    if code is None:
        return []
    results = []
    for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code):
        new = "!=" if match.group(1) == "==" else "=="
        results.append(replace_span(code, match.start(), match.end(), new) + comment)
    return results


def swap_relational(line, context=None):
    code, comment = rtl_code(line)
    if code is None:
        return []
    results = []
    swap = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
    for start, end in condition_spans(code):
        for match in re.finditer(r"(?<![<>=!])(<=|>=|<|>)(?![<>=])", code[start:end]):
            at = start + match.start()
            results.append(replace_span(code, at, start + match.end(),
                                        swap[match.group(1)]) + comment)
    return results


def swap_logic(line, context=None):
    code, comment = rtl_code(line)
    if code is None:
        return []
    results = []
    for match in re.finditer(r"&&|\|\|", code):
        new = "||" if match.group(0) == "&&" else "&&"
        results.append(replace_span(code, match.start(), match.end(), new) + comment)
    return results


def bracket_depths(code):
    depth = 0
    depths = []
    for character in code:
        if character == "[":
            depth += 1
        depths.append(depth)
        if character == "]":
            depth -= 1
    return depths


def change_constant(line, context=None):
    code, comment = rtl_code(line)
    if code is None:
        return []
    if re.search(r"#\s*\d", code):
        return []
    depths = bracket_depths(code)
    results = []
    for match in NUMBER.finditer(code):
        if depths[match.start()] > 0 or code[match.end():].lstrip().startswith("{"):
            continue
        if match.group(4) is not None:
            value = int(match.group(4))
            new = str(value + 1)
        else:
            width = match.group(1)
            base = {"b": 2, "d": 10, "h": 16}[match.group(2).lower()]
            digits = match.group(3).replace("_", "")
            if not re.fullmatch("[0-9a-fA-F]+", digits):
                continue
            value = int(digits, base)
            limit = (1 << int(width)) - 1 if width else None
            value = value + 1 if limit is None or value < limit else value - 1
            text = {2: format(value, "b"), 10: str(value), 16: format(value, "x")}[base]
            if base == 2 and width:
                text = text.zfill(len(digits))
            if digits.isupper():
                text = text.upper()
            new = "%s'%s%s" % (width or "", match.group(2), text)
        results.append(replace_span(code, match.start(), match.end(), new) + comment)
    return results


def shift_bit_index(line, context=None):
    code, comment = rtl_code(line)
    if code is None:
        return []
    results = []
    for match in re.finditer(r"([A-Za-z_]\w*)\[(\d+)\]", code):
        index = int(match.group(2))
        new = index - 1 if index > 0 else index + 1
        results.append(replace_span(code, match.start(2), match.end(2), str(new)) + comment)
    return results


TERM = r"(?:~?[A-Za-z_]\w*(?:\[[^\]]*\])*|\d*'[bdhBDH][0-9a-fA-F_]+|\d+|\([^()]*\))"


def drop_term(line, context=None):
    code, comment = rtl_code(line)
    if code is None:
        return []
    depths = bracket_depths(code)
    results = []
    for match in re.finditer(r"\s*(\^|\+)(?!:)\s*" + TERM, code):
        if depths[match.start()] > 0:
            continue
        results.append(replace_span(code, match.start(), match.end(), "") + comment)
    return results


ASSIGNMENT = re.compile(r"^(\s*)([A-Za-z_][\w.]*(?:\[[^\]]*\])*)\s*<=\s*(.+?)\s*;\s*$")


def hold_register(line, context=None):
    code, comment = split_comment(line)
    match = ASSIGNMENT.match(code)
    if not match or match.group(3) == match.group(2):
        return []
    if NUMBER.fullmatch(match.group(3)):
        return []
    start, end = match.span(3)
    return [replace_span(code, start, end, match.group(2)) + comment]


def stuck_reset_value(line, context=None):
    code, comment = split_comment(line)
    match = ASSIGNMENT.match(code)
    if not match:
        return []
    literal = re.fullmatch(r"(\d+)'([bdhBDH])([0-9a-fA-F_]+)", match.group(3))
    if not literal:
        return []
    width = int(literal.group(1))
    base = {"b": 2, "d": 10, "h": 16}[literal.group(2).lower()]
    value = int(literal.group(3).replace("_", ""), base)
    stuck = (1 << width) - 1 if value == 0 else 0
    text = {2: format(stuck, "b").zfill(width), 10: str(stuck), 16: format(stuck, "x")}[base]
    if literal.group(3).isupper():
        text = text.upper()
    start, end = match.span(3)
    return [replace_span(code, start, end, "%d'%s%s" % (width, literal.group(2), text))
            + comment]


def in_reset_branch(lines, number):
    """line number (0-based) is inside an if on a reset, before its else"""
    for back in range(number - 1, max(-1, number - 8), -1):
        text = split_comment(lines[back])[0]
        if re.search(r"\belse\b", text):
            return False
        if re.search(r"\bif\s*\(\s*!?\s*\w*(rst|reset)\w*\s*(\[[^\]]*\])?\s*\)", text):
            return True
    return False


# constraints

def lpf_pins():
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import pinplan
    return pinplan.load_package()


LOCATE = re.compile(r'^(\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+")([^"]+)(".*)$')

# a bank of the other voltage for each bank that the design uses
WRONG_BANK = {0: 6, 1: 7, 2: 7, 3: 6, 6: 2, 7: 3}


def used_sites(context):
    sites = set()
    for text in context or []:
        match = LOCATE.match(text)
        if match:
            sites.add(match.group(3))
    return sites


def free_pins(pins, bank, context, clock):
    import pinplan
    used = used_sites(context)
    return sorted(name for name, pin in pins.items()
                  if pin["bank"] == bank and name not in used
                  and (pinplan.is_clock_pin(pin["function"]) if clock
                       else not pin["function"]))


def site_wrong_bank(line, context=None):
    match = LOCATE.match(line)
    if not match:
        return []
    pins = lpf_pins()
    site = pins.get(match.group(3))
    if site is None or site["bank"] not in WRONG_BANK:
        return []
    choice = free_pins(pins, WRONG_BANK[site["bank"]], context, clock=False)
    if not choice:
        return []
    return [match.group(1) + choice[0] + match.group(4)]


def site_not_clock(line, context=None):
    match = LOCATE.match(line)
    if not match or not re.search(r"(rxc|osc|sck)", match.group(2)):
        return []
    pins = lpf_pins()
    site = pins.get(match.group(3))
    if site is None:
        return []
    choice = free_pins(pins, site["bank"], context, clock=False)
    if not choice:
        return []
    return [match.group(1) + choice[0] + match.group(4)]


IO_TYPE_SWAP = {"LVCMOS18": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25",
                "LVCMOS15": "LVCMOS18", "LVCMOS12": "LVCMOS18"}


def change_io_type(line, context=None):
    match = re.search(r"IO_TYPE=(\w+)", line)
    if not match or match.group(1) not in IO_TYPE_SWAP:
        return []
    return [replace_span(line, match.start(1), match.end(1), IO_TYPE_SWAP[match.group(1)])]


def change_frequency(line, context=None):
    match = re.search(r"^\s*FREQUENCY\s+(PORT|NET)\s+\"[^\"]+\"\s+([\d.]+)(\s*MHz)", line)
    if not match:
        return []
    value = float(match.group(2)) * 0.8
    text = ("%.1f" % value) if "." in match.group(2) else str(int(value))
    return [replace_span(line, match.start(2), match.end(2), text)]


def remove_line(line, context=None):
    if re.match(r"^\s*(IOBUF|LOCATE)\b", line):
        return [""]
    return []


# flow settings

FLOW_OPTIONS = [
    (r"(--speed\s+)(\d)", lambda value: {"8": "6", "7": "6", "6": "8"}[value]),
    (r"(--)(25k|45k|85k|um-85k|um5g-85k)\b", lambda value: "45k" if value != "45k" else "85k"),
    (r"(--package\s+)(\w+)", lambda value: "CABGA381" if value != "CABGA381" else "CABGA756"),
]


def change_device_option(line, context=None):
    code = line.split("#")[0]
    results = []
    for pattern, change in FLOW_OPTIONS:
        for match in re.finditer(pattern, code):
            results.append(replace_span(line, match.start(2), match.end(2),
                                        change(match.group(2))))
    return results


def change_clock_target(line, context=None):
    match = re.search(r"addClock\(\s*\"[^\"]+\"\s*,\s*([\d.]+)\s*\)", line)
    if not match:
        return []
    value = float(match.group(1)) * 0.8
    return [replace_span(line, match.start(1), match.end(1), "%.2f" % value)]


# Each function maps a line to every line it can become, and an empty string
# removes the line. The pin operators read the whole file to find a free pin.
OPERATORS = {
    "invert-condition": ("rtl", invert_condition, "the condition of an if is inverted"),
    "swap-equality": ("rtl", swap_equality, "== becomes != or the reverse"),
    "swap-relational": ("rtl", swap_relational, "< and <=, > and >= are swapped in an if"),
    "swap-logic": ("rtl", swap_logic, "&& becomes || or the reverse"),
    "change-constant": ("rtl", change_constant, "a literal changes by one"),
    "shift-bit-index": ("rtl", shift_bit_index, "a constant bit-select moves by one"),
    "drop-term": ("rtl", drop_term, "one term of a sum or XOR is dropped"),
    "hold-register": ("rtl", hold_register,
                      "a nonblocking assignment keeps the register's old value"),
    "stuck-reset-value": ("rtl", stuck_reset_value,
                          "a reset value of zero becomes all ones, any other becomes zero"),
    "site-wrong-bank": ("lpf", site_wrong_bank,
                        "a LOCATE moves to the first free pin of a bank of another voltage"),
    "site-not-clock": ("lpf", site_not_clock,
                       "a clock input moves to the first free ordinary pin of its bank"),
    "change-io-type": ("lpf", change_io_type, "an IO_TYPE takes another voltage"),
    "change-frequency": ("lpf", change_frequency, "a FREQUENCY falls to 80 percent"),
    "remove-line": ("lpf", remove_line, "a LOCATE or IOBUF line is removed"),
    "change-device-option": ("flow", change_device_option,
                             "the nextpnr speed grade, device or package changes"),
    "change-clock-target": ("flow", change_clock_target,
                            "a clock target of the flow falls to 80 percent"),
}


def file_kind(path):
    if path.endswith(".v") or path.endswith(".sv"):
        return "rtl"
    if path.endswith(".lpf"):
        return "lpf"
    return "flow"


def applicable(path, lines, number):
    """operator name -> mutated lines, for line number (0-based) of a file"""
    kind = file_kind(path)
    line = lines[number]
    found = {}
    for name, (operator_kind, function, _) in OPERATORS.items():
        if operator_kind != kind:
            continue
        if name == "stuck-reset-value" and not in_reset_branch(lines, number):
            continue
        mutants = [mutant for mutant in function(line, lines) if mutant != line]
        if mutants:
            found[name] = sorted(set(mutants))
    return found


def mutate(name, line, context=None):
    if name not in OPERATORS:
        raise KeyError("unknown operator %s" % name)
    return [mutant for mutant in OPERATORS[name][1](line, context) if mutant != line]


def follows(name, anchor, fault, context=None):
    """the fault is what the operator makes of the anchor"""
    if name in ("site-wrong-bank", "site-not-clock"):
        # the free pin picked depends on the rest of the file, so only the form is held
        before, after = LOCATE.match(anchor), LOCATE.match(fault)
        return bool(before and after and before.group(2) == after.group(2)
                    and before.group(3) != after.group(3))
    return fault.strip() in [mutant.strip() for mutant in mutate(name, anchor, context)]
