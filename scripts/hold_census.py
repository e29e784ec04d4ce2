#!/usr/bin/env python3
"""Summary of scripts/hold_census.tcl tables by class of hold path."""
import csv
import sys
from collections import defaultdict


def mean(values):
    return sum(values) / len(values) if values else float("nan")


def summarize(path):
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL {path}: no hold cells listed")
    classes = defaultdict(list)
    for row in rows:
        classes[row["class"]].append(row)
    print(f"{'class':18} {'cells':>6} {'area um2':>9} {'endpoints':>9} {'launch':>7} {'capture':>7} "
          f"{'data':>6} {'held':>6} {'slack':>6}")
    for name in sorted(classes, key=lambda key: -len(classes[key])):
        group = classes[name]
        timed = [row for row in group if row["slack"] != "-"]
        captured = [row for row in timed if row["capture_clock"] != "-"]
        print(f"{name:18} {len(group):6d} {sum(float(row['area']) for row in group):9.1f} "
              f"{len({row['endpoint'] for row in group}):9d} "
              f"{mean([float(row['launch_clock']) for row in timed]):7.1f} "
              f"{mean([float(row['capture_clock']) for row in captured]):7.1f} "
              f"{mean([float(row['data_delay']) - float(row['hold_cell_delay']) for row in timed]):6.1f} "
              f"{mean([float(row['hold_cell_delay']) for row in timed]):6.1f} "
              f"{mean([float(row['slack']) for row in timed]):6.1f}")
    print(f"{'total':18} {len(rows):6d} {sum(float(row['area']) for row in rows):9.1f}")


for table in sys.argv[1:]:
    print(table)
    summarize(table)
