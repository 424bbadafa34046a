#!/usr/bin/env python3
# ==========================================================================
# spoil.py: one fault put into a copy of a view
# ==========================================================================
"""python3 tests/views/spoil.py pin|lef|sdc|arc GOOD BAD

pin  swaps the south-edge places of col_valid and col_sof in the abstract
lef  drops the pin stx_ready from the abstract
sdc  moves the column-stream input budget from 375 ps to 385 ps
arc  drops the setup arc of col_valid from a Liberty view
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


def drop_arc(text):
    start = text.find('pin("col_valid")')
    if start < 0:
        raise SystemExit("spoil: no pin col_valid")
    setup = text.find("timing_type : setup_rising;", start)
    group = text.rfind("timing()", start, setup)
    if setup < 0 or group < 0:
        raise SystemExit("spoil: no setup arc on col_valid")
    depth = 0
    for index in range(text.index("{", group), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[:group] + text[index + 1:]
    raise SystemExit("spoil: unbalanced braces")


def main(kind, good, bad):
    with open(good) as handle:
        text = handle.read()
    spoilt = {"pin": swap_pins, "lef": drop_pin, "sdc": move_budget, "arc": drop_arc}[kind](text)
    if spoilt == text:
        raise SystemExit("spoil: nothing changed")
    with open(bad, "w") as handle:
        handle.write(spoilt)


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("pin", "lef", "sdc", "arc"):
        raise SystemExit(__doc__.strip())
    main(*sys.argv[1:])
