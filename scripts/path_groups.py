#!/usr/bin/env python3
"""Group a path list (scripts/path_list.tcl) by cause.

usage: scripts/path_groups.py LIST.tsv [LIST.tsv ...]

Each startpoint and endpoint is reduced to its register or port name, with
bit and copy indices replaced by '*' and the cell pin and Yosys suffix left
out, so that the paths of one bus or one set of copies fall in one group.
Prints, for each file, one row per group: the number of endpoints, the worst
slack in ps, and the reduced startpoint and endpoint, worst group first.
Exits with status 1 on a file without its header or with an unparsed line.
"""
import re
import sys


def reduce(name):
    name = re.sub(r'\$_[A-Za-z0-9_]+_', '', name)       # Yosys cell suffix
    name = re.sub(r'/[A-Za-z0-9_]+$', '', name)          # cell pin
    name = re.sub(r'\[\d+\]', '[*]', name)                # bit and array indices
    name = re.sub(r'(u_[a-z_]*?)\d+\b', r'\1*', name)    # numbered copies, u_output3
    return name


def main(paths):
    status = 0
    for path in paths:
        groups = {}
        with open(path) as handle:
            header = handle.readline().rstrip('\n').split('\t')
            if header != ['slack_ps', 'start_clock', 'end_clock', 'startpoint', 'endpoint']:
                print(f'{path}: no path-list header')
                status = 1
                continue
            for number, line in enumerate(handle, 2):
                fields = line.rstrip('\n').split('\t')
                if len(fields) != 5 or not re.fullmatch(r'-?\d+(\.\d+)?', fields[0]):
                    print(f'{path}:{number}: unparsed line')
                    status = 1
                    continue
                key = (f'{fields[1]}>{fields[2]}', reduce(fields[3]), reduce(fields[4]))
                slack = float(fields[0])
                count, worst = groups.get(key, (0, slack))
                groups[key] = (count + 1, min(worst, slack))
        print(f'== {path}: {sum(c for c, _ in groups.values())} endpoints in {len(groups)} groups')
        print(f'{"count":>5} {"worst_ps":>8}  clocks  startpoint -> endpoint')
        for key, (count, worst) in sorted(groups.items(), key=lambda item: item[1][1]):
            print(f'{count:5d} {worst:8.1f}  {key[0]}  {key[1]} -> {key[2]}')
    return status


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
