#!/usr/bin/env python3
"""Timing, clock, slew and capacitance, IR drop and power reports of one
revision for hand-off, read from its sign-off run, the partitions' sign-off
runs and the flat sessions of scripts/handoff_timing.sh.

A missing file, section or field, or a line that cannot be read, fails the
run: no report is written without its source.
"""
import argparse
import csv
import json
import os
import re
import statistics
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SIDES = (("max", "setup"), ("min", "hold"))


class SourceError(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise SourceError(f"missing or empty {path}")
    return path


def read_lines(path):
    with open(need(path)) as handle:
        return handle.read().splitlines()


def report_json(run):
    with open(need(os.path.join(run, "report.json"))) as handle:
        report = json.load(handle)
    for key in ("name", "verdict", "version", "figures", "checks"):
        if key not in report:
            raise SourceError(f"{run}/report.json has no {key}")
    return report


def items(report, check, run):
    try:
        return {item["name"]: item for item in report["checks"][check]["items"]}
    except KeyError as error:
        raise SourceError(f"{run}/report.json has no check {check} ({error})")


def item_text(table, name, run):
    if name not in table:
        raise SourceError(f"{run}/report.json has no item {name}")
    return f"{table[name]['status']}: {table[name]['text']}"


def figure(report, name, run):
    if name not in report["figures"]:
        raise SourceError(f"{run}/report.json has no figure {name}")
    return report["figures"][name]


def sta_facts(path):
    """Slack per endpoint and clock sinks from sign-off's sta.tsv (ns)."""
    slacks = {"max": {}, "min": {}}
    worst = {}
    sinks = {}
    ended = False
    for number, line in enumerate(read_lines(path), start=1):
        fields = line.split("\t")
        try:
            if fields[0] == "slack":
                side, role, _, value, pin, start = fields[1:7]
                value = float(value)
                kept = slacks[side].get(pin)
                if kept is None or value < kept[0]:
                    slacks[side][pin] = (value, start, role)
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "sink":
                sinks.setdefault(fields[1], []).append(float(fields[3]))
            elif fields[0] == "end":
                ended = True
        except (ValueError, IndexError, KeyError):
            raise SourceError(f"unparsed line {number} of {path}: {line[:120]}")
    if not ended:
        raise SourceError(f"{path} ends early (no end line)")
    for side in ("max", "min"):
        if side not in worst or not slacks[side]:
            raise SourceError(f"{path} has no {side} slack")
        low = min(value for value, _, _ in slacks[side].values())
        if abs(low - worst[side]) > 1e-6:
            raise SourceError(f"{path}: worst {side} slack {worst[side]} against {low} over its endpoints")
    if not sinks:
        raise SourceError(f"{path} has no clock sink")
    return slacks, sinks


def flat_figures(paths, session):
    path = os.path.join(paths, f"{session}.log")
    found = {}
    for line in read_lines(path):
        match = re.match(r"^(worst slack|tns|violators) (max|min) (-?[0-9.]+)$", line)
        if match:
            found[(match[1], match[2])] = match[3]
    if "worst paths done" not in read_lines(path) or len(found) != 6:
        raise SourceError(f"{path} is incomplete")
    return found


def check_rows(path, label):
    """Worst row and violating pins of a max_slew or max_capacitance report."""
    rows = []
    for line in read_lines(path):
        match = re.match(r"^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$", line)
        if match:
            rows.append((match[1], float(match[2]), float(match[3]), float(match[4]), match[5]))
        elif line.strip() and not re.match(rf"^({label}|Pin\s+Limit.*|-+)$", line.strip()):
            raise SourceError(f"unparsed line in {path}: {line[:120]}")
    if not rows:
        raise SourceError(f"{path} has no {label} row")
    return rows[0], sorted({row[0] for row in rows if row[4] == "VIOLATED"})


def flat_clocks(path):
    """Latency and skew per clock from report_clock_latency and report_clock_skew."""
    text = "\n".join(read_lines(path))
    latency = {}
    for clock, body in re.findall(r"^Clock (\S+)\nrise -> rise\n(.*?)\n\n", text, re.S | re.M):
        match = re.search(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n\s+(-?[0-9.]+) skew", body, re.M)
        if not match:
            raise SourceError(f"{path}: no rise latency of {clock}")
        latency[clock] = (match[1], match[2], match[3])
    skew = {}
    for clock, value, side in re.findall(r"^Clock (\S+)\n(?:(?!Clock ).*\n)*?\s*(-?[0-9.]+) (setup|hold) skew$", text, re.M):
        skew[(clock, side)] = value
    if not latency or len(skew) != 2 * len(latency):
        raise SourceError(f"{path}: clock latency or skew missing")
    return latency, skew


def write(out, name, title, sources, lines):
    with open(os.path.join(out, name), "w") as handle:
        handle.write(f"# generated by scripts/handoff_reports.py from {', '.join(sources)}\n")
        handle.write(title + "\n\n")
        handle.write("\n".join(lines).rstrip() + "\n")


def timing_report(args, report):
    sources = [f"{args.run}/timing/MODE/CORNER/sta.tsv", f"{args.run}/report.json",
               f"{args.paths}/MODE_CORNER.log"]
    slack_items = items(report, "slack", args.run)
    lines = [
        "Sign-off view: the top with the partitions' Liberty views and the sign-off",
        "SPEF, every endpoint (ps). Flat view: the final netlists and SPEF of every",
        "level in one session. The ten worst paths of each mode and corner, flat, are",
        "in paths/MODE_CORNER_setup.rpt and paths/MODE_CORNER_hold.rpt.",
        "",
        f"{'mode':6} {'corner':6} {'check':6} {'wns':>9} {'tns':>9} {'endpoints':>9} {'failing':>7}"
        f" {'flat wns':>9} {'flat tns':>9}  worst endpoint (from)",
    ]
    facts = {}
    for mode in MODES:
        for corner in CORNERS:
            slacks, sinks = sta_facts(f"{args.run}/timing/{mode}/{corner}/sta.tsv")
            facts[(mode, corner)] = sinks
            flat = flat_figures(args.paths, f"{mode}_{corner}")
            for side, check in SIDES:
                ends = slacks[side]
                pin, (value, start, _) = min(ends.items(), key=lambda entry: entry[1][0])
                negative = [slack for slack, _, _ in ends.values() if slack < 0]
                lines.append(
                    f"{mode:6} {corner:6} {check:6} {value * 1000:9.2f} {sum(negative) * 1000:9.2f}"
                    f" {len(ends):9d} {len(negative):7d} {float(flat[('worst slack', side)]):9.2f}"
                    f" {float(flat[('tns', side)]):9.2f}  {pin} ({start})")
    lines += ["", "Sign-off items:"]
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "output_setup", "hold", "output_hold", "pulse_width"):
                name = f"{kind}/{mode}/{corner}"
                lines.append(f"  {name}: {item_text(slack_items, name, args.run)}")
    write(args.out, "timing.txt", f"Setup and hold, {args.revision} ({report['name']}, sign-off "
          f"{report['version']}, verdict {report['verdict']})", sources, lines)
    return facts


def clocks_report(args, report, facts):
    sources = [f"{args.run}/timing/MODE/CORNER/sta.tsv", f"{args.run}/report.json",
               f"{args.paths}/MODE_CORNER_clocks.rpt"]
    clock_items = items(report, "clocks", args.run)
    lines = [
        "Insertion delay from the clock pin to every register of the top (sign-off",
        "view), and to every register of every level (flat view), rising edge (ps).",
        "Skew is the spread of insertion delay. Setup and hold skew are the flat",
        "view's worst launch-capture pairs, with uncertainty and CRPR.",
        "",
        f"{'mode':6} {'corner':6} {'clock':5} {'sinks':>6} {'min':>8} {'mean':>8} {'max':>8} {'skew':>8}"
        f"   {'flat min':>8} {'flat max':>8} {'flat skew':>9} {'setup skew':>10} {'hold skew':>9}",
    ]
    for mode in MODES:
        for corner in CORNERS:
            latency, skew = flat_clocks(f"{args.paths}/{mode}_{corner}_clocks.rpt")
            for clock, delays in sorted(facts[(mode, corner)].items()):
                if clock not in latency:
                    raise SourceError(f"{args.paths}/{mode}_{corner}_clocks.rpt has no clock {clock}")
                low, high, spread = latency[clock]
                lines.append(
                    f"{mode:6} {corner:6} {clock:5} {len(delays):6d} {min(delays) * 1000:8.2f}"
                    f" {statistics.mean(delays) * 1000:8.2f} {max(delays) * 1000:8.2f}"
                    f" {(max(delays) - min(delays)) * 1000:8.2f}   {float(low):8.2f} {float(high):8.2f}"
                    f" {float(spread):9.2f} {float(skew[(clock, 'setup')]):10.2f} {float(skew[(clock, 'hold')]):9.2f}")
    lines += ["", "Sign-off items (port skew at the port registers, clock slew at TT):"]
    for name, item in clock_items.items():
        lines.append(f"  {name}: {item['status']}: {item['text']}")
    for name in ("clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps"):
        lines.append(f"  figure {name}: {figure(report, name, args.run)}")
    write(args.out, "clocks.txt", f"Clock insertion delay and skew, {args.revision}", sources, lines)


def electrical_report(args, report):
    sources = [f"{args.run}/timing/MODE/CORNER/max_slew.rpt",
               f"{args.run}/timing/MODE/CORNER/max_capacitance.rpt", f"{args.run}/report.json"]
    electrical = items(report, "electrical", args.run)
    lines = [
        f"{'mode':6} {'corner':6} {'check':11} {'worst pin':28} {'value':>8} {'limit':>8} {'slack':>8} {'over':>5}",
    ]
    for mode in MODES:
        for corner in CORNERS:
            for label, check, scale, unit in (("max slew", "slew", 1000, "ps"),
                                              ("max capacitance", "capacitance", 1, "fF")):
                path = f"{args.run}/timing/{mode}/{corner}/max_{check}.rpt"
                (pin, limit, value, slack, _), over = check_rows(path, label)
                lines.append(f"{mode:6} {corner:6} {check:11} {pin:28} {value * scale:8.2f} {limit * scale:8.2f}"
                             f" {slack * scale:8.2f} {len(over):5d}  {unit}")
                for name in over[:10]:
                    lines.append(f"    over: {name}")
    lines += ["", "Sign-off items:"]
    for name, item in electrical.items():
        lines.append(f"  {name}: {item['status']}: {item['text']}")
    for note in report["checks"]["electrical"].get("notes", []):
        lines.append(f"  note: {note}")
    write(args.out, "electrical.txt", f"Slew and capacitance, {args.revision}", sources, lines)


def drop(path, supply, ground, partitions):
    """Worst drop over every terminal, split into the level's own cells and the partitions' nodes."""
    own = None
    nodes = {}
    rows = list(csv.reader(open(need(path), newline="")))
    if not rows or rows[0][:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        raise SourceError(f"{path} has no header line")
    for number, row in enumerate(rows[1:], start=2):
        try:
            instance, _, _, x, y, volts = row
            volts, x, y = float(volts), float(x), float(y)
        except ValueError:
            raise SourceError(f"unparsed line {number} of {path}")
        value = volts if ground else supply - volts
        instance = instance.replace("\\", "")
        if instance in partitions:
            nodes[instance] = max(nodes.get(instance, 0.0), value)
        elif own is None or value > own[0]:
            own = (value, instance, x, y)
    if own is None:
        raise SourceError(f"{path} holds no cell of the level's own")
    return own, nodes


def ir_log(path):
    found = {}
    for line in read_lines(path):
        match = re.match(r"^(Supply voltage|Worstcase IR drop|Average IR drop|Percentage drop)\s*: ([0-9.e+-]+)", line)
        if match:
            found[match[1]] = float(match[2])
    if len(found) != 4:
        raise SourceError(f"{path} has no IR report")
    return found


def ir_report(args, report, partition_runs):
    runs = [args.run] + [run for _, run in partition_runs]
    sources = [f"{run}/ir/NET.voltage.csv" for run in runs] + [f"{run}/ir/NET.log" for run in runs] + \
              [f"{run}/report.json" for run in runs]
    partitions = set(args.partitions.split(","))
    lines = [
        "Static drop at the workload's power, from each level's own sign-off run: the",
        "top's own cells from the top's run, and each partition from its own run, fed",
        "at the top's M6-M7 vias over it. The limit is shared between the levels, so",
        "the sum of the top's and a partition's worst drop is given as a bound.",
        "",
        f"{'level':10} {'rail':4} {'worst mV':>9} {'worst %':>8} {'average mV':>10}  at",
    ]
    worst = {}
    supplies = {}
    for level, run in [("eider_xbar", args.run)] + partition_runs:
        # The ground's log gives 0 V as its supply, so both rails are taken
        # against the power rail's.
        supply = ir_log(f"{run}/ir/VDD.log")["Supply voltage"]
        if supply <= 0:
            raise SourceError(f"{run}/ir/VDD.log gives a supply of {supply} V")
        for net in ("VDD", "VSS"):
            log = ir_log(f"{run}/ir/{net}.log")
            supplies[net] = supply
            own, nodes = drop(f"{run}/ir/{net}.voltage.csv", supply, net == "VSS",
                              partitions if run == args.run else set())
            worst[(level, net)] = own[0]
            lines.append(f"{level:10} {net:4} {own[0] * 1000:9.2f} {100 * own[0] / supply:8.3f}"
                         f" {log['Average IR drop'] * 1000:10.3f}  {own[1]} ({own[2]:.3f}, {own[3]:.3f})")
            for instance, value in sorted(nodes.items()):
                lines.append(f"{'':10} {'':4} {value * 1000:9.2f} {100 * value / supply:8.3f} {'':10}"
                             f"  {instance}, the single node that carries the partition's current (tool row)")
            ir_items = items(report if run == args.run else report_json(run), "ir", run)
            lines.append(f"{'':10} {'':4} sign-off drop/{net}: {item_text(ir_items, f'drop/{net}', run)[:110]}")
    lines += ["", "Bound of the drop through two levels (top's own worst plus the partition's worst):"]
    for level, _ in partition_runs:
        for net in ("VDD", "VSS"):
            total = worst[("eider_xbar", net)] + worst[(level, net)]
            lines.append(f"  {level} {net}: {total * 1000:.2f} mV, {100 * total / supplies[net]:.3f}% of {supplies[net]} V")
    write(args.out, "ir.txt", f"IR drop per rail and level, {args.revision}", sources, lines)


def power_report(args, report, partition_runs):
    sources = [f"{args.run}/report.json", f"{args.run}/power/instances.tsv"] + \
              [f"{run}/report.json" for _, run in partition_runs]
    power_items = items(report, "power", args.run)
    partitions = set(args.partitions.split(","))
    own = 0.0
    count = 0
    path = f"{args.run}/power/instances.tsv"
    for number, line in enumerate(read_lines(path), start=1):
        fields = line.split("\t")
        if number == 1:
            if fields != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise SourceError(f"{path} has no header line")
            continue
        try:
            value = float(fields[5])
        except (ValueError, IndexError):
            raise SourceError(f"unparsed line {number} of {path}")
        if fields[0] in partitions or re.match(r"^(FILLER|TAPCELL|DECAP)", fields[1]):
            continue
        own += value
        count += 1
    lines = [f"{'':28} {'mW':>9}"]
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        lines.append(f"{name:28} {figure(report, name, args.run):9.3f}")
    lines.append(f"{'workload_ns':28} {figure(report, 'workload_ns', args.run):9.1f}")
    lines.append(f"{'workload_energy_nj':28} {figure(report, 'workload_energy_nj', args.run):9.1f}")
    lines += ["", "By level (the partitions at their own runs' power):",
              f"  top's own cells, {count} instances without fill and tap cells: {own * 1000:.3f} mW"]
    total = own * 1000
    for level, run in partition_runs:
        copies = 4 if level == "ingress" else 1
        value = figure(report_json(run), "power_mw", run)
        total += copies * value
        lines.append(f"  {level}, {copies} x {value:.3f} mW: {copies * value:.3f} mW")
    lines.append(f"  sum {total:.3f} mW, sign-off total {figure(report, 'power_mw', args.run):.3f} mW")
    lines += ["", "Sign-off items:"]
    for name, item in power_items.items():
        lines.append(f"  {name}: {item['status']}: {item['text']}")
    for note in report["checks"]["power"].get("notes", []):
        lines.append(f"  note: {note}")
    write(args.out, "power.txt", f"Power at the workload, {args.revision}", sources, lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--run", required=True, help="the top's sign-off run folder")
    parser.add_argument("--partition-runs", required=True,
                        help="comma-separated LEVEL=RUN, each partition's sign-off run folder")
    parser.add_argument("--partitions", required=True, help="comma-separated partition instances")
    parser.add_argument("--paths", required=True, help="folder of scripts/handoff_timing.sh")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    partition_runs = [tuple(pair.split("=", 1)) for pair in args.partition_runs.split(",")]
    if any(len(pair) != 2 or not all(pair) for pair in partition_runs):
        print(f"FAIL {args.revision}: --partition-runs {args.partition_runs} is no list of LEVEL=RUN")
        return 1
    os.makedirs(args.out, exist_ok=True)
    steps = 0
    try:
        report = report_json(args.run)
        facts = timing_report(args, report)
        steps += 1
        clocks_report(args, report, facts)
        steps += 1
        electrical_report(args, report)
        steps += 1
        ir_report(args, report, partition_runs)
        steps += 1
        power_report(args, report, partition_runs)
        steps += 1
    except (SourceError, OSError, json.JSONDecodeError) as error:
        print(f"FAIL {args.revision}: {error}")
        return 1
    print(f"{steps} reports of {args.revision} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
