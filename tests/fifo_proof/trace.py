#!/usr/bin/env python3
"""Flag FIFO proof counterexample"""

import argparse
import re
import sys

STEP_NS = 0.5

# Synchronizers clocked by the quad clock; every other one is on the core clock
QUAD_SIDE = ("dut.u_rd_rst_sync", "dut.u_rd_hold_sync", "dut.g_rd_ptr_sync", "u_quad_reset")


def read_vcd(path):
    """Return the value of every signal at every step of a yosys-smtbmc trace."""
    names = {}
    scope = []
    changes = {}
    time = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[1:] + [words[4]])
                name = re.sub(r"<(\d+)>", r"[\1]", name)
                names.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in names.get(words[0][1:], []):
                    changes.setdefault(name, []).append((time, words[0][0]))
            elif words[0][0] == "b":
                for name in names.get(words[1], []):
                    changes.setdefault(name, []).append((time, words[0][1:]))

    # Each step is 10 time units in these traces
    last = max(t for values in changes.values() for t, _ in values)
    steps = last // 10 + 1
    table = {}
    for name, values in changes.items():
        row = []
        current = "x"
        index = 0
        for step in range(steps):
            while index < len(values) and values[index][0] <= step * 10:
                current = values[index][1]
                index += 1
            row.append(current)
        table[name] = row
    return table, steps


def bit(table, name, step, index=0):
    if name not in table:
        return 0
    value = table[name][step]
    if index >= len(value):
        return 0
    return 1 if value[len(value) - 1 - index] == "1" else 0


def number(table, name, step):
    if name not in table:
        return -1
    value = table[name][step]
    return int(value, 2) if set(value) <= {"0", "1"} else None


def marks(table, name, step):
    names = []
    if bit(table, name, step, 0):
        names.append("first")
    if bit(table, name, step, 1):
        names.append("second")
    return " and ".join(names) + " marked word" if names else "unmarked word"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--last", type=int, help="step of the failed assertion")
    parser.add_argument("--window", type=float, default=14.0, help="ns before the failure to list")
    args = parser.parse_args()

    table, steps = read_vcd(args.vcd)
    last = steps - 1 if args.last is None else args.last
    first = max(0, last - int(args.window / STEP_NS))
    syncs = sorted({name[:-len(".late")] for name in table if name.endswith(".late")})
    events = []

    def note(step, text):
        events.append((step, text))

    for step in range(first, last + 1):
        wr_fire = bit(table, "wr_fire", step)
        rd_fire = bit(table, "rd_fire", step)

        # Core clock stops
        if "core_held" in table:
            held = bit(table, "core_held", step)
            if held and (step == first or not bit(table, "core_held", step - 1)):
                note(step, "the core clock stops")
            if rd_fire and step > 0 and bit(table, "core_held", step - 1):
                note(step, "the core clock runs again")

        # Write side
        if wr_fire:
            starting = bit(table, "wr_rst_next", step) and not bit(table, "wr_rst", step)
            ending = bit(table, "wr_rst", step) and not bit(table, "wr_rst_next", step)
            if starting:
                note(step, "quad edge: the quad reset starts (flush edge)")
            if ending:
                note(step, "quad edge: the quad reset ends")
            if bit(table, "fifo_write", step):
                note(step, "quad edge: %s accepted into write slot %d" % (
                    marks(table, "wr_word", step), number(table, "dut.wr_bin", step) % 8))
                if starting:
                    note(step, "quad edge: that word was accepted at the flush edge")
                if bit(table, "loss_pending", step):
                    note(step, "quad edge: that word is the first taken after a loss")
            if bit(table, "word_lost", step):
                note(step, "quad edge: %s lost, the FIFO is full" % marks(table, "wr_word", step))

        # Read side
        if rd_fire and step + 1 < steps:
            was_held = bit(table, "fifo_rd_hold", step)
            hold = bit(table, "fifo_rd_hold", step + 1)
            if hold and not was_held:
                note(step, "core edge: the read side holds (%s)" % (
                    "core reset" if bit(table, "rd_rst", step) else "quad reset seen"))
            if not hold and was_held:
                note(step, "core edge: the read side leaves its hold")
            if bit(table, "dut.read", step):
                note(step, "core edge: the read side reads slot %d" % (number(table, "dut.rd_bin", step) % 8))
            if bit(table, "rd_valid", step) and not bit(table, "rd_rst", step):
                text = "core edge: %s delivered" % marks(table, "rd_word", step)
                if "rd_break" in table:
                    text += " with rd_break %d" % bit(table, "rd_break", step)
                if bit(table, "rd_word", step, 0) and not bit(table, "first_due", step):
                    text += ", but it is not due (%s)" % (
                        "read again" if bit(table, "first_taken", step) else "never accepted, a stale slot")
                note(step, text)

        # Synchronizers that resolve a change one edge late
        for sync in syncs:
            fire = wr_fire if sync.startswith(QUAD_SIDE) else rd_fire
            source = sync + (".rst_n" if sync + ".rst_n" in table else ".d")
            if not fire or not bit(table, sync + ".late", step):
                continue
            old = bit(table, sync + ".earlier", step)
            new = bit(table, source, step)
            if old != new:
                note(step, "%s edge: %s keeps %d, its input is already %d (late)" % (
                    "quad" if fire is wr_fire else "core", sync, old, new))

    if bit(table, "first_due", last) and "age" in table:
        note(last, "the first marked word is still due, accepted %d core edges ago" % number(table, "age", last))

    for step, text in events:
        print("  %7.1f ns  step %3d  %s" % (step * STEP_NS, step, text))
    late = sorted({text.split()[2] for _, text in events if text.endswith("(late)")})
    print("late synchronizers: %s" % (", ".join(late) if late else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
