#!/usr/bin/env python3
"""Nets whose wires differ between two DEFs of one block, and why."""
import os
import re
import sys

PAD = 200  # dbu around a new cell in which an old wire counts as in its way


def read(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"FAIL: no COMPONENTS section in {path}")
    cells = {}
    for match in re.finditer(r"\n    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                             text[start:end]):
        cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"FAIL: no NETS section in {path}")
    nets = {}
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        routing = block.find("+ ROUTED")
        pins = set(re.findall(r"\( (\S+) (\S+) \)", block[:routing if routing >= 0 else len(block)]))
        wires = block[routing:] if routing >= 0 else ""
        nets[name] = (pins, wires)
    return units, cells, nets


def points(wires):
    found = []
    for line in wires.split("\n"):
        last = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", line):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            found.append(last)
    return found


def main(before_def, after_def, sizes_lef, prefix, unrouted_file=None):
    unrouted = set()
    if unrouted_file and os.path.exists(unrouted_file):
        unrouted = set(open(unrouted_file).read().split())
    units, before_cells, before = read(before_def)
    _, after_cells, after = read(after_def)
    widths = {}
    for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(sizes_lef).read(), re.S):
        widths[match.group(1)] = (round(float(match.group(2)) * units), round(float(match.group(3)) * units))
    new_cells = [name for name in after_cells if name not in before_cells
                 and not re.match(r"(FILLER|DECAP|TAPCELL)", after_cells[name][0])]
    boxes = []
    for name in new_cells:
        master, x, y = after_cells[name]
        if master not in widths:
            sys.exit(f"FAIL: no size for {master} in {sizes_lef}")
        w, h = widths[master]
        boxes.append((x - PAD, y - PAD, x + w + PAD, y + h + PAD))
    new_pins = {cell for cell in new_cells}
    changed, reasons = [], {}
    for name, (pins, wires) in after.items():
        old = before.get(name)
        if old is not None and old[1] == wires:
            continue
        changed.append(name)
        if old is None:
            reasons[name] = "new net"
        elif name in unrouted:
            reasons[name] = "unrouted after DRT-1231"
        elif old[0] != pins:
            reasons[name] = "pins changed"
        elif any(cell in new_pins for cell, _ in pins):
            reasons[name] = "pins changed"
        elif any(x0 <= x <= x1 and y0 <= y <= y1 for x, y in points(old[1]) for x0, y0, x1, y1 in boxes):
            reasons[name] = "old wire over or beside a new cell"
        else:
            reasons[name] = "moved by the router's repair"
    counts = {}
    for name in changed:
        counts[reasons[name]] = counts.get(reasons[name], 0) + 1
    print(f"{len(changed)} nets with new wires of {len(after)}; {len(new_cells)} new cells")
    for reason, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"  {reason}: {count}")
    with open(prefix + ".txt", "w") as out:
        for name in sorted(changed):
            out.write(f"{name}\t{reasons[name]}\n")
    print(f"list written to {prefix}.txt")


if __name__ == "__main__":
    if len(sys.argv) not in (5, 6):
        sys.exit("usage: rerouted.py BEFORE.def AFTER.def CELLS.lef OUT_PREFIX [UNROUTED.txt]")
    main(*sys.argv[1:])
