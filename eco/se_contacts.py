#!/usr/bin/env python3
"""Where the routed wires reach each scan flop's SE pin, against its access point."""
import collections
import re
import sys

# SDFHx1 and SDFLx1: the SE pin's M2 strip, in dbu from the cell origin
STRIP_X = (211, 1229)
STRIP_Y = {"R0": 45, "MX": 225}
FAR = 500


def main(def_file, access_file, shown=5):
    pins = collections.defaultdict(list)
    for line in open(access_file):
        fields = line.split()
        if fields[5] == "none":
            sys.exit(f"FAIL: {fields[0]} has no access point")
        inst, net, orient = fields[0], fields[1], fields[2]
        x, y, ax = int(fields[3]), int(fields[4]), int(fields[5])
        if orient not in STRIP_Y:
            sys.exit(f"FAIL: {inst} has orientation {orient}")
        pins[net].append((inst, x, y + STRIP_Y[orient], ax))
    text = open(def_file).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"FAIL: no NETS section in {def_file}")
    checked = 0
    far = []
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        if name not in pins:
            continue
        segments, vias = [], []
        for line in block.split("\n"):
            match = re.search(r"(?:ROUTED|NEW) (M\d) (.*)", line)
            if not match:
                continue
            layer, rest = match.groups()
            points = []
            for px, py in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest):
                px = points[-1][0] if px == "*" else int(px)
                py = points[-1][1] if py == "*" else int(py)
                points.append((px, py))
            if layer == "M2" and len(points) == 2:
                segments.append(points)
            elif len(points) == 1 and re.search(r"\) VIA", rest):
                vias.append((layer, points[0]))
        for inst, x, strip_y, ax in pins[name]:
            x0, x1 = x + STRIP_X[0], x + STRIP_X[1]
            contacts = []
            for (a, b) in segments:
                if a[1] == strip_y and b[1] == strip_y:
                    low, high = min(a[0], b[0]), max(a[0], b[0])
                    if high >= x0 and low <= x1:
                        contacts.append((max(low, x0), min(high, x1)))
            for layer, (vx, vy) in vias:
                if layer in ("M1", "M2") and abs(vy - strip_y) <= 9 and x0 <= vx <= x1:
                    contacts.append((vx, vx))
            if not contacts:
                continue
            checked += 1
            gap = min(0 if low <= ax <= high else min(abs(ax - low), abs(ax - high)) for low, high in contacts)
            if gap > FAR:
                far.append((inst, name, gap, contacts))
    if checked == 0:
        sys.exit("FAIL: no SE pin reached by a wire")
    print(f"{checked} SE pins reached by their wires on M1 or M2; {len(far)} only more than "
          f"{FAR / 1000:.1f} um from their access point, on {len(set(entry[1] for entry in far))} nets")
    for inst, name, gap, contacts in far[:shown]:
        print(f"  {inst} ({name}): {gap / 1000:.3f} um, reached at x {contacts}")
    return far


if __name__ == "__main__":
    far = main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 5)
    for inst in sys.argv[4:]:
        hits = [entry for entry in far if entry[0] == inst]
        print(f"{inst}: {'far from its access point' if hits else 'at its access point or not reached on M1 or M2'}")
