#!/usr/bin/env python3
"""The top's share of the static drop (R14), from the drop analysis that
sign-off writes for each supply net (ir/NET.voltage.csv).

The analysis gives each hardened partition's whole current to one node on one
of its M6 pins, at the partition's centre, so the reading at that node is not
the top grid's drop to the partition's pins (the partition's own run, fed at
the top's M6-M7 vias, measures the drop inside it). This check reads every
other instance terminal, that is, the top's own cells, and fails when the
worst of them drops more than the limit, or when a file is missing, empty or
holds a line that it cannot read.

usage: ir_split.py SUPPLY_V LIMIT_PCT PARTITIONS NET=CSV [NET=CSV ...]
  PARTITIONS is a comma-separated list of instance names left out.
  A net named VSS (or GND) is a ground: its drop is the node voltage.
"""
import csv
import sys


def check(net, path, supply, limit, partitions):
    ground = net.upper() in ("VSS", "GND")
    worst = None
    left_out = []
    count = 0
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        return [f"FAIL ir {net}: cannot read {path}: {error}"], False
    if not rows or rows[0][:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        return [f"FAIL ir {net}: {path} has no header line"], False
    for number, row in enumerate(rows[1:], start=2):
        try:
            inst, _, layer, x, y, volts = row
            volts = float(volts)
            x, y = float(x), float(y)
        except ValueError:
            return [f"FAIL ir {net}: unparsed line {number} of {path}: {','.join(row)}"], False
        drop = volts if ground else supply - volts
        if inst.replace("\\", "") in partitions:
            left_out.append(f"{inst} {drop * 1000:.1f} mV")
            continue
        count += 1
        if worst is None or drop > worst[0]:
            worst = (drop, inst, x, y)
    if worst is None:
        return [f"FAIL ir {net}: {path} holds no instance of the top's own"], False
    pct = 100 * worst[0] / supply
    verdict = "PASS" if pct <= limit else "FAIL"
    lines = [f"{verdict} ir {net}: worst drop at the top's own cells {worst[0] * 1000:.2f} mV "
             f"({pct:.2f}%, at most {limit}%) at {worst[1]} ({worst[2]:.3f}, {worst[3]:.3f}), "
             f"over {count} terminals"]
    if left_out:
        lines.append(f"note ir {net}: partitions' single nodes left out: {', '.join(left_out)}")
    return lines, verdict == "PASS"


def main(argv):
    if len(argv) < 5:
        print(__doc__)
        return 2
    supply, limit = float(argv[1]), float(argv[2])
    partitions = set(filter(None, argv[3].split(",")))
    ok = True
    for item in argv[4:]:
        net, _, path = item.partition("=")
        lines, passed = check(net, path, supply, limit, partitions)
        print("\n".join(lines))
        ok = ok and passed
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
