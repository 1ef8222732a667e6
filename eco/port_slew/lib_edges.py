#!/usr/bin/env python3
"""Output edges of a block's Liberty model, by port group.

For every output pin with a clocked arc, the worst of its rise and fall
transition tables at LOAD fF beyond the pin's own capacitance (the
model's index counts the pin's wire, flow/views/liberty.tcl), by linear
interpolation between the table's loads. Prints one line a group, and
fails on an output pin without such a table or a load outside the tables.

usage: lib_edges.py FILE.lib [LOAD_FF]
"""
import re
import statistics
import sys


def tables(text):
    """Yield (pin, capacitance, kind, index, values) for output timing tables."""
    pin = None
    output = False
    cap = 0.0
    kind = None
    index = None
    for line in text.splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin, output, cap, kind, index = match.group(1), False, 0.0, None, None
            continue
        if re.match(r'\s*direction\s*:\s*output;', line):
            output = True
            continue
        match = re.match(r'\s*capacitance\s*:\s*([-+0-9.eE]+);', line)
        if match:
            cap = float(match.group(1))
            continue
        match = re.match(r'\s*(rise_transition|fall_transition|cell_rise|cell_fall)\(\w+\)\s*\{', line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r'\s*index_1\("([^"]+)"\);', line)
        if match:
            index = [float(v) for v in match.group(1).split(',')]
            continue
        match = re.match(r'\s*values\("([^"]+)"\);', line)
        if match and output and kind in ('rise_transition', 'fall_transition'):
            values = [float(v) for v in match.group(1).split(',')]
            if index is None or len(values) != len(index):
                raise SystemExit(f'FAIL: {pin} {kind}: {len(values)} values for its index')
            yield pin, cap, kind, index, values


def lookup(index, values, load):
    if load < index[0] or load > index[-1]:
        raise SystemExit(f'FAIL: load {load:.3f} fF outside the table {index[0]} to {index[-1]}')
    for i in range(len(index) - 1):
        if index[i] <= load <= index[i + 1]:
            share = (load - index[i]) / (index[i + 1] - index[i])
            return values[i] + share * (values[i + 1] - values[i])
    raise SystemExit('FAIL: no table interval')


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    load = float(sys.argv[2]) if len(sys.argv) == 3 else 10.0
    with open(sys.argv[1]) as handle:
        text = handle.read()
    edges = {}
    for pin, cap, kind, index, values in tables(text):
        edge = lookup(index, values, cap + load)
        edges[pin] = max(edges.get(pin, 0.0), edge)
    outputs = set(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output;', text))
    missing = sorted(outputs - set(edges))
    if not edges:
        raise SystemExit(f'FAIL: no output transition table in {sys.argv[1]}')
    groups = {}
    for pin, edge in edges.items():
        groups.setdefault(re.sub(r'\[\d+\]$', '', pin), []).append((edge, pin))
    print(f'{sys.argv[1]}: output edges at {load:g} fF beyond each pin')
    for group in sorted(groups):
        items = sorted(groups[group])
        worst, worst_pin = items[-1]
        median = statistics.median_low([edge for edge, _ in items])
        print(f'  {group:14s} {len(items):5d} pins  worst {worst:6.1f} ps ({worst_pin})  median {median:6.1f} ps')
    for pin in missing:
        print(f'FAIL: {pin} has no output transition table')
    if missing:
        raise SystemExit(1)


if __name__ == '__main__':
    main()
