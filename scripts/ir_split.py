#!/usr/bin/env python3
"""The top's share of the static drop (R14), from the drop analysis that
sign-off writes for each supply net (ir/NET.voltage.csv, NET.current.csv,
NET.tcl).

The analysis gives each hardened partition's whole current to one node tied
to its M6 pins, so the reading at that node is not the top grid's drop to the
partition (scripts/ir_nodes.py shows how that node is fed). This check reads
every other instance terminal, that is, the top's own cells, and the top's
M6-M7 vias over each partition, where the partition's own run is fed as from
an ideal supply. A via's drop is its M7 end's drop in the top's analysis plus
the current that the partition's own run draws at that feed point times the
via's resistance as the analysis reads it (the cut layer's resistance in
NET.tcl over the via's cuts in the DEF). Each partition's worst via drop is
added to the worst drop of its own run. The current that the top's analysis
puts through each via from its single node is printed beside it, not judged.
The check fails when a drop passes its limit, or when a file is missing,
empty or holds a line that it cannot read, a listed via has no voltage, or a
listed via and a feed box of the partition's run do not pair one to one.

usage: ir_split.py SUPPLY_V LIMIT_PCT PARTITIONS NET=CSV [NET=CSV ...]
                   [--def DEF --vias MASTER=TOML ... --own MASTER=IR_DIR ... --total PCT]
  PARTITIONS is a comma-separated list of instance names left out.
  A net named VSS (or GND) is a ground: its drop is the node voltage.
  --def    the layout the analysis ran on, for the partitions' origins and
           the vias' cuts; NET.current.csv and NET.tcl sit beside each CSV
  --vias   a partition's feed points (signoff/NAME.sources.toml)
  --own    the partition's own sign-off ir folder
  --total  limit of a feed via's drop plus the partition's own
"""
import argparse
import csv
import os
import sys

from ir_grid import Grid, GridError, describe, is_ground, own_feed_currents, read_currents, read_def, \
    read_feed_points, read_setup, read_voltages, placement


def check(net, path, supply, limit, partitions):
    ground = is_ground(net)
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


def find_via(grid, point):
    """the analysis' via from a feed point up to the next layer; psm may have
    merged either end into a node near it"""
    stack = grid.setup["stack"]
    best = None
    for index in grid.neighbours.get(point, []):
        node0, node1, _ = grid.edges[index]
        other = node1 if node0 == point else node0
        if stack.index(other[0]) > stack.index(point[0]):
            return index, other
    for node in grid.nodes_on(point[0]):
        if abs(node[1] - point[1]) + abs(node[2] - point[2]) > 500:
            continue
        for index in grid.neighbours[node]:
            node0, node1, _ = grid.edges[index]
            other = node1 if node0 == node else node0
            if stack.index(other[0]) > stack.index(node[0]):
                distance = abs(node[1] - point[1]) + abs(node[2] - point[2])
                if best is None or distance < best[0]:
                    best = (distance, index, other)
    if best is None:
        return None, None
    return best[1], best[2]


def own_worst(net, own_dir, supply, cache):
    if (own_dir, net) not in cache:
        path = os.path.join(own_dir, f"{net}.voltage.csv")
        rows = read_voltages(path)
        if not rows:
            raise GridError(f"{path} holds no terminal")
        level = 0.0 if is_ground(net) else supply
        worst = max(rows, key=lambda row: abs(level - row[5]))
        cache[(own_dir, net)] = (abs(level - worst[5]), worst[0], path)
    return cache[(own_dir, net)]


def feed_vias(net, ir_dir, supply, limit, total, partitions, design, vias, own, cache):
    lines = []
    ok = True
    setup = read_setup(os.path.join(ir_dir, f"{net}.tcl"))
    grid = Grid(net, read_currents(os.path.join(ir_dir, f"{net}.current.csv")), setup, design)
    top_layers = {source[0] for source in grid.sources}
    drop = grid.drops(top_layers)
    for instance in partitions:
        master, x, y = placement(design, instance)
        if master not in vias:
            raise GridError(f"no feed points given for {master} ({instance})")
        if net not in vias[master]:
            raise GridError(f"the feed points of {master} list no {net}")
        if master not in own:
            raise GridError(f"no own sign-off run given for {master} ({instance})")

        # the top's via at every feed point
        found = []
        missing = []
        for layer, px, py in vias[master][net]:
            point = (layer, px + x, py + y)
            index, upper = find_via(grid, point)
            if index is None or upper not in drop:
                missing.append(point)
                continue
            found.append({"point": point, "own": (layer, px, py), "above": drop[upper],
                          "ohms": grid.ohms(index), "tool": grid.edges[index][2]})
        if missing:
            ok = False
            lines.append(f"FAIL ir {net} {instance}: no via voltage at {len(missing)} of "
                         f"{len(vias[master][net])} feed points, first {describe(missing[0])}")
            continue

        # the partition's own feed currents, one feed box to one via
        if (own[master], net, "feeds") not in cache:
            cache[(own[master], net, "feeds")] = own_feed_currents(own[master], net)
        feeds = cache[(own[master], net, "feeds")]
        for (layer, x0, y0, x1, y1), amps in feeds.items():
            inside = [via for via in found
                      if via["own"][0] == layer and x0 <= via["own"][1] <= x1 and y0 <= via["own"][2] <= y1]
            if len(inside) != 1:
                raise GridError(f"feed box {describe((layer, x0, y0))} of {own[master]}/{net}.tcl "
                                f"holds {len(inside)} of the listed feed points, not one")
            if "amps" in inside[0]:
                raise GridError(f"feed point {describe(inside[0]['own'])} of {master} lies in two feed boxes "
                                f"of {own[master]}/{net}.tcl")
            inside[0]["amps"] = amps
        unfed = [via for via in found if "amps" not in via]
        if unfed:
            raise GridError(f"{len(unfed)} of {len(found)} feed points of {master} lie in no feed box of "
                            f"{own[master]}/{net}.tcl, first {describe(unfed[0]['own'])}")

        # top's drop at each via under the partition's own current
        for via in found:
            via["drop"] = via["above"] + via["amps"] * via["ohms"]
            via["tool_drop"] = via["above"] + via["tool"] * via["ohms"]
        worst = max(found, key=lambda via: (via["drop"], via["point"]))
        mean = sum(via["drop"] for via in found) / len(found)
        drawn = sum(via["amps"] for via in found)
        pct = 100 * worst["drop"] / supply
        verdict = "PASS" if pct <= limit else "FAIL"
        ok = ok and verdict == "PASS"
        lines.append(f"{verdict} ir {net} {instance}: top's drop at the feed vias under the partition's own "
                     f"currents worst {worst['drop'] * 1000:.2f} mV ({pct:.2f}%, at most {limit}%) at "
                     f"{describe(worst['point'])}, {worst['amps'] * 1000:.2f} mA x {worst['ohms']:.3f} Ohm "
                     f"+ {worst['above'] * 1000:.2f} mV above, mean {mean * 1000:.2f} mV "
                     f"({100 * mean / supply:.2f}%), over {len(found)} vias drawing {drawn * 1000:.2f} mA")

        own_drop, where, path = own_worst(net, own[master], supply, cache)
        both = worst["drop"] + own_drop
        pct = 100 * both / supply
        verdict = "PASS" if pct <= total else "FAIL"
        ok = ok and verdict == "PASS"
        lines.append(f"{verdict} ir {net} {instance}: worst feed via and partition {worst['drop'] * 1000:.2f} + "
                     f"{own_drop * 1000:.2f} mV = {both * 1000:.2f} mV ({pct:.2f}%, at most {total}%), "
                     f"the partition's at {where} in {path}")

        # Sign-off's analysis draws the partition's whole current from one
        # node tied to its pin rectangles, so the vias next to those ties
        # carry several times what the cells draw there. Shown, not judged.
        crowded = max(found, key=lambda via: (via["tool_drop"], via["point"]))
        lines.append(f"note ir {net} {instance}: sign-off's single node (tool row eider_xbar:ir) puts "
                     f"{crowded['tool'] * 1000:.2f} mA through the via at {describe(crowded['point'])}, "
                     f"{crowded['tool_drop'] * 1000:.2f} mV ({100 * crowded['tool_drop'] / supply:.2f}%), "
                     f"where the partition's own run draws {crowded['amps'] * 1000:.3f} mA; "
                     f"mean {sum(via['tool_drop'] for via in found) / len(found) * 1000:.2f} mV, "
                     f"{sum(via['tool'] for via in found) * 1000:.2f} mA over the vias")
    return lines, ok


def main(argv):
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("supply", type=float)
    parser.add_argument("limit", type=float)
    parser.add_argument("partitions")
    parser.add_argument("nets", nargs="+")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--vias", action="append", default=[])
    parser.add_argument("--own", action="append", default=[])
    parser.add_argument("--total", type=float)
    try:
        args = parser.parse_args(argv[1:])
    except SystemExit:
        print(__doc__)
        return 2
    partitions = [name for name in args.partitions.split(",") if name]
    nets = [item.partition("=") for item in args.nets]
    ok = True
    for net, _, path in nets:
        lines, passed = check(net, path, args.supply, args.limit, set(partitions))
        print("\n".join(lines))
        ok = ok and passed

    if not (args.def_path or args.vias or args.own or args.total is not None):
        return 0 if ok else 1
    try:
        if not args.def_path or not args.vias or not args.own or args.total is None:
            raise GridError("the feed vias need --def, --vias, --own and --total together")
        vias = {}
        for item in args.vias:
            master, _, path = item.partition("=")
            vias[master] = read_feed_points(path)
        own = dict(item.partition("=")[::2] for item in args.own)
        design = read_def(args.def_path, {net for net, _, _ in nets}, lambda name, master: name in partitions)
    except GridError as error:
        print(f"FAIL ir feed vias: {error}")
        return 1
    cache = {}
    for net, _, path in nets:
        try:
            lines, passed = feed_vias(net, os.path.dirname(path) or ".", args.supply, args.limit, args.total,
                                      partitions, design, vias, own, cache)
        except GridError as error:
            lines, passed = [f"FAIL ir {net} feed vias: {error}"], False
        print("\n".join(lines))
        ok = ok and passed
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
