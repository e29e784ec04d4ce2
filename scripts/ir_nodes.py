#!/usr/bin/env python3
"""How the top's drop analysis feeds each hardened partition, read from the
files it wrote (ir/NET.current.csv, NET.voltage.csv, NET.tcl) and the DEF and
LEF it ran on.

For every partition instance and supply net: its current (the instance power
that the analysis sets, over the supply), the node that the voltage file lists
for it, the points where the solver ties that node to the grid (the centre of
each pin rectangle), the current at each point and the segments that carry it,
the top's vias that deliver it, and the path back to the supply. Drops are
rebuilt from the currents and the layout's resistance, and the script fails
when they do not give the analysis' own node voltage and partition current,
or on a missing file or an unparsed line.

usage: ir_nodes.py IR_DIR DEF MASTER=LEF [MASTER=LEF ...] [--own MASTER=IR_DIR ...]
                   [--nets VDD,VSS] [--detail FILE]
  --own  the partition's own sign-off ir folder, whose feed currents give the
         top's via drop under the partition's real load
"""
import argparse
import os
import sys

from ir_grid import TERMINAL_OHMS, Grid, GridError, describe, own_feed_currents, read_currents, read_def, \
    read_lef_pins, read_setup, read_voltages, placement

# rebuilt figures must meet the analysis' own within these
CURRENT_TOLERANCE = 0.01
DROP_TOLERANCE_V = 50e-6


def pairs(items, what):
    result = {}
    for item in items:
        key, sep, value = item.partition("=")
        if not sep or not key or not value:
            raise GridError(f"{what} '{item}' is not NAME=PATH")
        result[key] = value
    return result


def flow_into(grid, drop, point):
    """current the partition draws (or returns, on a ground) at a point, with
    the segments that carry it; current runs from the lower drop to the higher"""
    total = 0.0
    segments = []
    for index in grid.neighbours[point]:
        node0, node1, amps = grid.edges[index]
        other = node1 if node0 == point else node0
        if other not in drop:
            raise GridError(f"{grid.net}: {describe(point)} connects to {describe(other)}, outside the layers read")
        inward = drop[other] < drop[point]
        total += amps if inward else -amps
        segments.append((other, amps, inward, index))
    return total, segments


def flows_word(grid, inward):
    """conventional current runs to a power pin and away from a ground pin"""
    if grid.ground:
        return "from the point" if inward else "to the point"
    return "to the point" if inward else "from the point"


def path_back(grid, drop, point):
    """the walk from a point to a source against the current, taking at each
    node the segment or via that brings the most"""
    hops = []
    node = point
    while drop[node] > 0:
        best = None
        for index in grid.neighbours[node]:
            node0, node1, amps = grid.edges[index]
            other = node1 if node0 == node else node0
            if other in drop and drop[other] < drop[node] and (best is None or amps > best[0]):
                best = (amps, index, other)
        if best is None:
            raise GridError(f"{grid.net}: no current reaches {describe(node)} from a source")
        amps, index, other = best
        hops.append((node, other, amps, grid.ohms(index), drop[node] - drop[other]))
        node = other
    return hops, node


def snap(grid, point, rects):
    """psm merges a pin point into a node of the same pin closer than its
    node pitch"""
    if point in grid.neighbours:
        return point
    near = [node for node in grid.nodes_on(point[0])
            if abs(node[1] - point[1]) + abs(node[2] - point[2]) <= 1000
            and any(layer == node[0] and x0 <= node[1] <= x1 and y0 <= node[2] <= y1
                    for layer, x0, y0, x1, y1 in rects)]
    if not near:
        raise GridError(f"{grid.net}: pin point {describe(point)} is not in the analysis")
    return min(near, key=lambda node: abs(node[1] - point[1]) + abs(node[2] - point[2]))


def boundary_of(grid, points, layers):
    """the links that leave the pin points' own layer, around them"""
    seen = set(points)
    stack = list(points)
    boundary = []
    while stack:
        node = stack.pop()
        for index in grid.neighbours[node]:
            node0, node1, amps = grid.edges[index]
            other = node1 if node0 == node else node0
            if other[0] == node[0] and other[0] in layers:
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
            else:
                boundary.append((node, other, amps, index))
    return boundary


def analyse(args, net, design, pins, own):
    ir_dir = args.ir_dir
    setup = read_setup(os.path.join(ir_dir, f"{net}.tcl"))
    edges = read_currents(os.path.join(ir_dir, f"{net}.current.csv"))
    instances = sorted(design["components"])
    node_rows = read_voltages(os.path.join(ir_dir, f"{net}.voltage.csv"), set(instances))
    if setup["net"] != net:
        raise GridError(f"{net}.tcl analyses {setup['net']}")
    grid = Grid(net, edges, setup, design)
    supply = 0.0 if grid.ground else setup["volts"]

    placed = {}
    for instance in instances:
        master, x, y = placement(design, instance)
        rects = [(layer, x0 + x, y0 + y, x1 + x, y1 + y) for layer, x0, y0, x1, y1 in pins[master][net]]
        grid.add_pin_rects(rects)
        placed[instance] = (master, x, y, rects)

    stack = setup["stack"]
    used = {rect[0] for item in placed.values() for rect in item[3]} | {source[0] for source in grid.sources}
    low, high = min(stack.index(layer) for layer in used), max(stack.index(layer) for layer in used)
    layers = {layer for layer in stack[low:high + 1] if layer.startswith("M")}
    drop = grid.drops(layers)

    takes = "returns" if grid.ground else "draws"
    own_cache = {}
    lines = []
    detail = []
    rows = []
    for instance in instances:
        master, x, y, rects = placed[instance]
        if instance not in setup["watts"]:
            raise GridError(f"{net}.tcl gives {instance} no power")
        amps_total = setup["watts"][instance] / setup["volts"]
        tool = [row for row in node_rows if row[0] == instance]
        if len(tool) != 1:
            raise GridError(f"{net}.voltage.csv lists {instance} {len(tool)} times, not once")
        _, _, tool_layer, tool_x, tool_y, tool_volts = tool[0]
        tool_drop = abs(supply - tool_volts)

        points = sorted({snap(grid, (rect[0], (rect[1] + rect[3]) // 2, (rect[2] + rect[4]) // 2), rects)
                         for rect in rects})
        for point in points:
            if point not in drop:
                raise GridError(f"{instance} {net}: pin point {describe(point)} is not reached from a source")
        flows = {point: flow_into(grid, drop, point) for point in points}
        taken = sum(flow for flow, _ in flows.values())
        if abs(taken - amps_total) > CURRENT_TOLERANCE * amps_total:
            raise GridError(f"{instance} {net}: its pin points take {taken * 1e3:.3f} mA, "
                            f"its power gives {amps_total * 1e3:.3f} mA")
        rebuilt = {point: drop[point] + flows[point][0] * TERMINAL_OHMS for point in points}
        spread = max(abs(value - tool_drop) for value in rebuilt.values())
        if spread > DROP_TOLERANCE_V:
            raise GridError(f"{instance} {net}: rebuilt node drop differs from the analysis' "
                            f"{tool_drop * 1e3:.3f} mV by {spread * 1e3:.3f} mV")

        boundary = boundary_of(grid, points, {point[0] for point in points})
        feeds = {}
        other = {}
        for node, outside, amps, index in boundary:
            if outside[0] in layers and stack.index(outside[0]) > stack.index(node[0]):
                signed = amps if drop[outside] < drop[node] else -amps
                feeds[index] = (node, outside, signed, grid.ohms(index))
            else:
                other.setdefault(outside[0], []).append(amps)
        if not feeds:
            raise GridError(f"{instance} {net}: no via reaches the pin points from above")
        via_amps = sorted((item[2] for item in feeds.values()), reverse=True)
        delivered = sum(via_amps)
        share = 0
        running = 0.0
        for value in via_amps:
            running += value
            share += 1
            if running >= 0.9 * delivered:
                break
        via_drops = [drop[item[1]] + max(item[2], 0.0) * item[3] for item in feeds.values()]
        worst_feed = max(feeds.values(), key=lambda item: item[2])

        at_node = [point for point in points if point[1] == tool_x and point[2] == tool_y]
        shown = at_node[0] if at_node else max(points, key=lambda point: flows[point][0])
        hops, source = path_back(grid, drop, shown)
        biggest = max(points, key=lambda point: flows[point][0])

        lines.append(f"{net} {instance} ({master} at {x / 1000:.3f}, {y / 1000:.3f})")
        lines.append(f"  current      {amps_total * 1e3:.3f} mA ({setup['watts'][instance] * 1e3:.3f} mW over "
                     f"{setup['volts']} V, the instance power in {net}.tcl)")
        lines.append(f"  node         {tool_layer} ({tool_x / 1000:.3f}, {tool_y / 1000:.3f}) at "
                     f"{tool_volts:.6f} V, drop {tool_drop * 1e3:.3f} mV ({100 * tool_drop / setup['volts']:.2f}%)"
                     f" in {net}.voltage.csv")
        lines.append(f"  pin points   {len(points)}, one per pin rectangle, each tied to the node by "
                     f"{TERMINAL_OHMS * 1e3:g} mOhm: together {taken * 1e3:.3f} mA "
                     f"({100 * taken / amps_total:.2f}% of the current)")
        for point in at_node:
            flow, segments = flows[point]
            text = ", ".join(f"{'segment' if other_node[0] == point[0] else 'via'} to {describe(other_node)} "
                             f"{amps * 1e3:.3f} mA {flows_word(grid, inward)}"
                             for other_node, amps, inward, _ in segments)
            lines.append(f"  at the node  {describe(point)} {takes} {flow * 1e3:.3f} mA "
                         f"({100 * flow / amps_total:.2f}%): {text}")
        lines.append(f"  largest      {describe(biggest)} {takes} {flows[biggest][0] * 1e3:.3f} mA; "
                     f"least {min(flow for flow, _ in flows.values()) * 1e3:.3f} mA")
        lines.append(f"  rebuilt      node drop {rebuilt[shown] * 1e3:.3f} mV, every pin point within "
                     f"{spread * 1e6:.1f} uV of the analysis' figure")
        lines.append(f"  path         from {describe(shown)}: "
                     + ", ".join(f"{'segment' if node[0] == previous[0] else 'via'} {describe(node)} to "
                                 f"{describe(previous)} {amps * 1e3:.3f} mA x {ohms:.3f} Ohm = {step * 1e3:.3f} mV"
                                 for node, previous, amps, ohms, step in hops)
                     + f"; supply at {describe(source)}")
        lines.append(f"  feed vias    {len(feeds)} to {'/'.join(sorted({item[1][0] for item in feeds.values()}))} "
                     f"carry {delivered * 1e3:.3f} mA; the largest {worst_feed[2] * 1e3:.3f} mA at "
                     f"{describe(worst_feed[0])}, mean {delivered / len(feeds) * 1e3:.3f} mA; "
                     f"{share} vias carry 90%")
        lines.append(f"  via drop     worst {max(via_drops) * 1e3:.3f} mV, mean "
                     f"{sum(via_drops) / len(via_drops) * 1e3:.3f} mV at the vias' lower ends")
        for layer, values in sorted(other.items()):
            lines.append(f"  other links  {len(values)} to {layer}, {sum(values) * 1e3:.3f} mA")
        row = [net, instance, f"{amps_total * 1e3:.2f}", f"{tool_drop * 1e3:.2f}", str(len(points)),
               f"{sum(flows[point][0] for point in at_node) * 1e3:.2f}", f"{flows[biggest][0] * 1e3:.2f}",
               f"{len(feeds)}", f"{share}", f"{worst_feed[2] * 1e3:.2f}", f"{max(via_drops) * 1e3:.2f}",
               f"{sum(via_drops) / len(via_drops) * 1e3:.2f}"]

        if master in own:
            if (master, net) not in own_cache:
                own_cache[(master, net)] = own_feed_currents(own[master], net)
            feed_amps = own_cache[(master, net)]
            via_at = {}
            for node, outside, signed, ohms in feeds.values():
                via_at[(node[0], node[1] - x, node[2] - y)] = (ohms, drop[outside])
            estimates = []
            for box, amps in feed_amps.items():
                layer, x0, y0, x1, y1 = box
                inside = [key for key in via_at if key[0] == layer and x0 <= key[1] <= x1 and y0 <= key[2] <= y1]
                if len(inside) != 1:
                    raise GridError(f"{instance} {net}: feed box {describe((layer, x0, y0))} of the partition's "
                                    f"own run holds {len(inside)} top vias of the analysis, not one")
                ohms, above = via_at[inside[0]]
                estimates.append((above + amps * ohms, amps, inside[0]))
            worst = max(estimates)
            lines.append(f"  own run      {len(feed_amps)} feed points carry {sum(feed_amps.values()) * 1e3:.3f} mA, "
                         f"the largest {worst[1] * 1e3:.3f} mA at {describe(worst[2])} (partition coordinates); "
                         f"the top's via drop under these currents worst {worst[0] * 1e3:.3f} mV, mean "
                         f"{sum(item[0] for item in estimates) / len(estimates) * 1e3:.3f} mV")
            row += [f"{worst[1] * 1e3:.2f}", f"{worst[0] * 1e3:.2f}"]
        else:
            row += ["-", "-"]
        rows.append(row)

        for point in points:
            flow, segments = flows[point]
            detail.append(f"{net} {instance} point {describe(point)} {takes} {flow * 1e3:.4f} mA, "
                          f"drop {drop[point] * 1e3:.3f} mV")
            for other_node, amps, inward, index in segments:
                kind = "segment" if other_node[0] == point[0] else "via"
                detail.append(f"    {kind} to {describe(other_node)} {amps * 1e3:.4f} mA "
                              f"{flows_word(grid, inward)}, {grid.ohms(index):.3f} Ohm")
            hops, source = path_back(grid, drop, point)
            for node, previous, amps, ohms, step in hops:
                kind = "segment" if node[0] == previous[0] else "via"
                detail.append(f"    toward the supply: {kind} {describe(node)} to {describe(previous)} "
                              f"{amps * 1e3:.4f} mA x {ohms:.3f} Ohm = {step * 1e3:.3f} mV")
            detail.append(f"    supply at {describe(source)}")
    return lines, detail, rows


def main(argv):
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("ir_dir")
    parser.add_argument("def_path")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--own", action="append", default=[])
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--detail")
    try:
        args = parser.parse_args(argv[1:])
    except SystemExit:
        print(__doc__)
        return 2
    nets = [net for net in args.nets.split(",") if net]
    ok = True
    try:
        lefs = pairs(args.lefs, "LEF")
        own = pairs(args.own, "--own")
        pins = {}
        for master, path in lefs.items():
            _, pins[master] = read_lef_pins(path, master, nets)
        design = read_def(args.def_path, set(nets), lambda name, master: master in lefs)
        if not design["components"]:
            raise GridError(f"{args.def_path} places no instance of {', '.join(lefs)}")
    except GridError as error:
        print(f"FAIL ir_nodes: {error}")
        return 1

    details = []
    table = []
    for net in nets:
        try:
            lines, detail, rows = analyse(args, net, design, pins, own)
        except GridError as error:
            print(f"FAIL ir_nodes {net}: {error}")
            ok = False
            continue
        print("\n".join(lines))
        details.extend(detail)
        table.extend(rows)
        print(f"PASS ir_nodes {net}: every partition's current and node voltage rebuilt from the analysis' currents")

    # summary, currents in mA and drops in mV
    if table:
        header = ["net", "instance", "current", "node drop", "points", "at node", "largest point",
                  "vias", "vias 90%", "largest via", "via drop", "mean", "own largest", "own via drop"]
        widths = [max(len(str(row[column])) for row in [header] + table) for column in range(len(header))]
        for row in [header] + table:
            print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    if args.detail:
        with open(args.detail, "w") as handle:
            handle.write("\n".join(details) + "\n")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
