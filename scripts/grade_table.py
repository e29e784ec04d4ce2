#!/usr/bin/env python3
"""Sign-off figures of every level at both speed grades, side by side.

usage: scripts/grade_table.py SIGNOFF_DIR

Reads SIGNOFF_DIR/RUN/report.json for the ten runs of make signoff and
prints a Markdown table: one row per level and figure, one column per grade.
Exits with status 1 when a run or a figure is missing, or a report does not
parse.
"""
import json
import os
import sys

LEVELS = [
    ('ingress', 'ingress', 'ingress_1ghz'),
    ('crossbar', 'crossbar', 'crossbar_1ghz'),
    ('top, base', 'eider_xbar-base', 'eider_xbar_1ghz-base'),
    ('top, ECO all-layer', 'eider_xbar-eco', 'eider_xbar_1ghz-eco'),
    ('top, ECO metal-only', 'eider_xbar-metal', 'eider_xbar_1ghz-metal'),
]


def picoseconds(figures, name):
    return f'{figures[name] * 1000:+.1f}'


def slack_row(figures, kind, mode):
    names = [f'{kind}_slack_{mode}_{corner}_ns' for corner in ('SS', 'TT', 'FF')]
    return ' / '.join(picoseconds(figures, name) for name in names)


ROWS = [
    ('verdict', None),
    ('setup slack func SS / TT / FF (ps)', lambda f: slack_row(f, 'setup', 'func')),
    ('setup slack shift SS / TT / FF (ps)', lambda f: slack_row(f, 'setup', 'shift')),
    ('hold slack func SS / TT / FF (ps)', lambda f: slack_row(f, 'hold', 'func')),
    ('power, TT, workload (mW)', lambda f: f'{f["power_mw"]:.2f}'),
    ('static IR drop, worst rail (%)', lambda f: f'{f["ir_drop_pct"]:.2f}'),
    ('port skew (ps)', lambda f: f'{f["port_skew_ns"] * 1000:.1f}'),
    ('clock slew, TT (ps)', lambda f: f'{f["clock_slew_ps"]:.1f}'),
    ('placed cells', lambda f: f'{int(f["placed_cells"]):,}'),
    ('utilization (%)', lambda f: f'{f["utilisation_pct"]:.1f}'),
]


def verdict(report):
    checks = report['checks']
    passed = sum(1 for check in checks.values() if check.get('status') == 'pass')
    other = sorted(name for name, check in checks.items()
                   if check.get('status') not in ('pass', 'n/a', 'na', 'not_applicable', None))
    text = f'{report["verdict"]}, {passed} passed'
    if other:
        text += ', not passed: ' + ', '.join(other)
    return text


def main(args):
    if len(args) != 1:
        print(__doc__.strip())
        return 1
    status = 0
    reports = {}
    for _, *runs in LEVELS:
        for run in runs:
            path = os.path.join(args[0], run, 'report.json')
            try:
                with open(path) as handle:
                    reports[run] = json.load(handle)
            except (OSError, ValueError) as error:
                print(f'FAIL {path}: {error}')
                status = 1
    if status:
        return status
    print('| Level | Figure | 900 MHz | 1.0 GHz |')
    print('|---|---|---|---|')
    for level, *runs in LEVELS:
        for label, formula in ROWS:
            cells = []
            for run in runs:
                report = reports[run]
                figures = {name: value['value'] if isinstance(value, dict) else value
                           for name, value in report['figures'].items()}
                try:
                    cells.append(verdict(report) if formula is None else formula(figures))
                except (KeyError, TypeError) as error:
                    print(f'FAIL {run}: figure {error} missing')
                    status = 1
                    cells.append('missing')
            print(f'| {level} | {label} | {cells[0]} | {cells[1]} |')
    return status


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
