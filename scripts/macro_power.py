#!/usr/bin/env python3
"""Power of each level at the workload as sign-off's power check carries it,
and with the specification's macro figures in place of the macros' own.

The check adds each macro's macro_mw from the limits to that instance's own
typical Liberty power, which power/instances.tsv lists, and gives a hardened
partition at the top the power of the partition's own run. This script
rebuilds that total from instances.tsv and fails when it differs from the
run's power_mw or macro_power_mw in report.json by more than 0.01 mW, or
when a file is missing or holds a line that it cannot read.

usage: macro_power.py --limits TOML ... LEVEL=SIGNOFF_DIR ...
  a partition's level must come before the level that places it, and its
  LEVEL must be its master name
"""
import argparse
import json
import math
import os
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01


class ReadError(Exception):
    pass


def read_adders(paths):
    adders = {}
    for path in paths:
        try:
            with open(path, "rb") as handle:
                data = tomllib.load(handle)
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error.strerror}")
        except tomllib.TOMLDecodeError as error:
            raise ReadError(f"{path}: {error}")
        for master, value in data.get("power", {}).get("macro_mw", {}).items():
            adders[master] = float(value)
    if not adders:
        raise ReadError("no [power] macro_mw in the limits given")
    return adders


def read_instances(path):
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    cells = []
    with handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != HEADER:
            raise ReadError(f"{path} has no header line")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError
                watts = float(fields[5])
                if not math.isfinite(watts) or watts < 0:
                    raise ValueError
            except ValueError:
                raise ReadError(f"unparsed line {number} of {path}: {line.strip()}")
            cells.append((fields[1], watts * 1000))
    if not cells:
        raise ReadError(f"{path} holds no instance")
    return cells


def read_figures(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        return float(figures["power_mw"]), float(figures["macro_power_mw"])
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    except (json.JSONDecodeError, KeyError, TypeError, ValueError):
        raise ReadError(f"{path} has no figures power_mw and macro_power_mw")


def level_power(level, folder, adders, levels):
    cells = read_instances(os.path.join(folder, "power", "instances.tsv"))
    reported, reported_macros = read_figures(os.path.join(folder, "report.json"))
    own = 0.0
    macros = {}
    partitions = {}
    for master, mw in cells:
        if master in adders:
            macros.setdefault(master, []).append(mw)
        elif master in levels:
            if mw != 0:
                raise ReadError(f"{folder}: partition {master} has {mw} mW of its own in instances.tsv")
            partitions[master] = partitions.get(master, 0) + 1
        else:
            own += mw

    carried = sum(sum(values) + len(values) * adders[master] for master, values in macros.items())
    carried += sum(count * levels[master][0] for master, count in partitions.items())
    specified = sum(len(values) * adders[master] for master, values in macros.items())
    specified += sum(count * levels[master][1] for master, count in partitions.items())

    lines = []
    for master, values in sorted(macros.items()):
        liberty = sum(values) / len(values)
        lines.append(f"  {len(values)} {master}: Liberty {liberty:.3f} mW each (mean) + macro_mw "
                     f"{adders[master]:.1f} = {liberty + adders[master]:.3f} mW carried, "
                     f"{adders[master]:.1f} mW at the specification's figure")
    for master, count in sorted(partitions.items()):
        lines.append(f"  {count} {master}: {levels[master][0]:.3f} mW carried (its own run), "
                     f"{levels[master][1]:.3f} mW at the specification's figures")
    total = own + carried
    ok = abs(total - reported) <= TOLERANCE_MW and abs(carried - reported_macros) <= TOLERANCE_MW
    verdict = "PASS" if ok else "FAIL"
    lines.insert(0, f"{verdict} {level}: {total:.3f} mW as carried (sign-off power_mw {reported:.3f}), "
                    f"macros {carried:.3f} mW (macro_power_mw {reported_macros:.3f}), other cells "
                    f"{own:.3f} mW; {own + specified:.3f} mW with the specification's macro figures")
    levels[level] = (total, own + specified)
    return lines, ok


def main(argv):
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--limits", action="append", default=[])
    parser.add_argument("levels", nargs="*")
    try:
        args = parser.parse_args(argv[1:])
        if not args.levels:
            raise SystemExit
    except SystemExit:
        print(__doc__)
        return 2
    try:
        adders = read_adders(args.limits)
    except ReadError as error:
        print(f"FAIL macro power: {error}")
        return 1
    ok = True
    levels = {}
    for item in args.levels:
        level, _, folder = item.partition("=")
        try:
            lines, passed = level_power(level, folder, adders, levels)
        except ReadError as error:
            lines, passed = [f"FAIL {level}: {error}"], False
        print("\n".join(lines))
        ok = ok and passed
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
