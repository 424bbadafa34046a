#!/usr/bin/env python3
# ==========================================================================
# spoil.py: one fault put into a copy of a view
# ==========================================================================
"""python3 tests/views/spoil.py KIND GOOD BAD [PIN]

pin     swaps the south-edge places of col_valid and col_sof in the abstract
lef     drops the pin stx_ready from the abstract
sdc     moves the column-stream input budget from 375 ps to 385 ps
arc     drops the setup arc of PIN (col_valid) from a Liberty view
limit   drops the max_transition of input PIN from a Liberty view
early   makes an early Liberty view of the late one, GOOD
derate  takes 5% off every clock-to-output delay of a late view
wide    raises the max_transition of every input to 400 ps
load    raises the max_capacitance of every output to 92.16 fF
"""

import re
import sys


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"spoil: no pin {name}")
    return match


def swap_pins(text):
    first, second = pin_block(text, "col_valid"), pin_block(text, "col_sof")
    rects = [re.findall(r"RECT .*;", block.group(0)) for block in (first, second)]
    if len(rects[0]) != 1 or len(rects[1]) != 1:
        raise SystemExit("spoil: col_valid and col_sof need one shape each")
    text = text.replace(first.group(0), first.group(0).replace(rects[0][0], "RECT_SECOND"))
    text = text.replace(second.group(0), second.group(0).replace(rects[1][0], rects[0][0]))
    return text.replace("RECT_SECOND", rects[1][0])


def drop_pin(text):
    return text.replace(pin_block(text, "stx_ready").group(0), "")


def move_budget(text):
    text, count = re.subn(r"^(set_input_delay .* -max )375( \[get_ports \{col_valid)", r"\g<1>385\2", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"spoil: {count} column-stream budget lines, one expected")
    return text


def drop_arc(text, pin="col_valid"):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"spoil: no pin {pin}")
    setup = text.find("timing_type : setup_rising;", start)
    group = text.rfind("timing()", start, setup)
    if setup < 0 or group < 0:
        raise SystemExit(f"spoil: no setup arc on {pin}")
    depth = 0
    for index in range(text.index("{", group), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[:group] + text[index + 1:]
    raise SystemExit("spoil: unbalanced braces")


def drop_limit(text, pin="col_valid"):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"spoil: no pin {pin}")
    match = re.compile(r"\n[ \t]*max_transition : [\d.]+;").search(text, start)
    if not match or text.find("pin(", start + 1) < match.start():
        raise SystemExit(f"spoil: no max_transition on {pin}")
    return text[:match.start()] + text[match.end():]


def late_as_early(text):
    text, count = re.subn(r'^library \((\w+)\)', r'library (\1_early)', text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit("spoil: no library name")
    return text


def shorten_arcs(text):
    def scale(match):
        values = ", ".join(f"{float(value) / 1.05:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}values("{values}");'
    text, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\);',
                          scale, text)
    if not count:
        raise SystemExit("spoil: no clock-to-output table")
    return text


def widen(text):
    return re.sub(r"max_transition : [\d.]+;", "max_transition : 400.0;", text)


def load(text):
    return re.sub(r"max_capacitance : [\d.]+;", "max_capacitance : 92.16;", text)


def main(kind, good, bad, pin=None):
    with open(good) as handle:
        text = handle.read()
    spoils = {"pin": swap_pins, "lef": drop_pin, "sdc": move_budget, "arc": drop_arc, "limit": drop_limit,
              "early": late_as_early, "derate": shorten_arcs, "wide": widen, "load": load}
    if pin is not None and kind in ("arc", "limit"):
        spoilt = spoils[kind](text, pin)
    else:
        spoilt = spoils[kind](text)
    if spoilt == text:
        raise SystemExit("spoil: nothing changed")
    with open(bad, "w") as handle:
        handle.write(spoilt)


if __name__ == "__main__":
    kinds = ("pin", "lef", "sdc", "arc", "limit", "early", "derate", "wide", "load")
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in kinds:
        raise SystemExit(__doc__.strip())
    main(*sys.argv[1:])
