#!/usr/bin/env python3
"""Hold cell census table"""
import csv
import statistics
import sys

COLUMNS = ["cell", "master", "area_um2", "depth", "class", "root", "sink", "slack_ps", "data_ps",
           "hold_cells_ps", "skew_ps", "spread_ps", "crpr_ps", "uncertainty_ps", "hold_time_ps"]
FIGURES = COLUMNS[7:]


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def number(text, line):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"unreadable census line {line}: {text!r} is not a number")


def main(path):
    print(f"reading {path}")
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"unreadable census line 1: header {header}")
        rows = []
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                fail(f"unreadable census line {line}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            row["area_um2"] = number(row["area_um2"], line)
            row["depth"] = number(row["depth"], line)
            if row["area_um2"] is None or row["depth"] is None:
                fail(f"unreadable census line {line}: no area or depth")
            for name in FIGURES:
                row[name] = number(row[name], line)
            rows.append(row)
    if not rows:
        fail("no hold cell in the census")

    # one line a class: cells, area, trees, cells behind another hold cell,
    # slack with and without the cells (worst, median), the cells whose path
    # would miss without them by sign-off's bar and by the flow's 15 ps
    # margin, and the median parts of the requirement
    classes = {}
    for row in rows:
        classes.setdefault(row["class"], []).append(row)
    print(f"{'class':40s} {'cells':>6s} {'um2':>7s} {'trees':>6s} {'chained':>7s}"
          f" {'slack':>13s} {'without':>13s} {'<0':>5s} {'<15':>5s} {'skew':>6s} {'spread':>6s} {'crpr':>5s} {'unc':>4s} {'hold':>5s}")

    def median(values):
        values = [value for value in values if value is not None]
        return statistics.median(values) if values else float("nan")

    for name, members in sorted(classes.items(), key=lambda item: -len(item[1])):
        timed = [row for row in members if row["slack_ps"] is not None]
        slack = [row["slack_ps"] for row in timed]
        without = [row["slack_ps"] - row["hold_cells_ps"] for row in timed]
        worst = f"{min(slack):6.1f}/{median(slack):6.1f}" if slack else f"{'-':>13s}"
        worst_without = f"{min(without):6.1f}/{median(without):6.1f}" if without else f"{'-':>13s}"
        print(f"{name:40s} {len(members):6d} {sum(row['area_um2'] for row in members):7.1f}"
              f" {len({row['root'] for row in members}):6d} {sum(1 for row in members if row['depth'] > 1):7d}"
              f" {worst} {worst_without}"
              f" {sum(1 for value in without if value < 0):5d} {sum(1 for value in without if value < 15):5d}"
              f" {median(row['skew_ps'] for row in timed):6.1f} {median(row['spread_ps'] for row in timed):6.1f}"
              f" {median(row['crpr_ps'] for row in timed):5.1f} {median(row['uncertainty_ps'] for row in timed):4.0f}"
              f" {median(row['hold_time_ps'] for row in timed):5.1f}")
    untimed = sum(1 for row in rows if row["slack_ps"] is None)
    print(f"{'total':40s} {len(rows):6d} {sum(row['area_um2'] for row in rows):7.1f}; {untimed} cells on no timed hold path")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        fail("usage: census_table.py CENSUS.tsv")
    main(sys.argv[1])
