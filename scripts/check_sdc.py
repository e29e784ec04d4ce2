#!/usr/bin/env python3
"""usage: check_sdc.py --level LEVEL --design DESIGN [--grade SUFFIX] --sdc DIR --signoff RUN --out DIR
                    [--modes MODE...] [--corners CORNER...]

Reads DIR/DESIGN[SUFFIX]_MODE_CORNER.sdc in a fresh sta session each, with the
level's final netlist and SPEF (the environment names its libraries as make
sets them), and compares the worst slack with the figures of the sign-off run,
whose name must be that of its folder.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import time

TOLERANCE_PS = 1.0

COMMANDS = {
    'current_design', 'set_operating_conditions', 'set_units',
    'create_clock', 'create_generated_clock', 'set_clock_groups', 'set_clock_latency',
    'set_clock_uncertainty', 'set_clock_transition', 'set_propagated_clock', 'set_clock_sense',
    'set_input_delay', 'set_output_delay', 'set_max_delay', 'set_min_delay', 'set_false_path',
    'set_multicycle_path', 'set_disable_timing', 'set_case_analysis', 'set_timing_derate',
    'set_driving_cell', 'set_input_transition', 'set_load', 'set_max_transition',
    'set_max_capacitance', 'set_max_fanout', 'set_ideal_network', 'set_sense',
}
QUERIES = {
    'get_ports', 'get_pins', 'get_cells', 'get_nets', 'get_clocks', 'get_lib_cells', 'get_lib_pins',
    'all_inputs', 'all_outputs', 'all_clocks', 'all_registers', 'list',
}


def outside_braces(text):
    depth = 0
    kept = []
    for char in text:
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        elif depth == 0:
            kept.append(char)
    return ''.join(kept)


# An integrator's SDC reads no environment, sources no file and defines no
# procedure: every line is an SDC command with its values written out.
def plain_sdc(path):
    failures = []
    with open(path) as handle:
        raw = handle.read().splitlines()
    commands = 0
    number = 0
    while number < len(raw):
        start = number + 1
        line = raw[number]
        while line.endswith('\\') and number + 1 < len(raw):
            number += 1
            line = line[:-1] + ' ' + raw[number]
        number += 1
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        commands += 1
        word = line.split()[0]
        bare = outside_braces(line)
        if word not in COMMANDS:
            failures.append(f'{path}: line {start}: {word} is no SDC command')
        if '$' in bare:
            failures.append(f'{path}: line {start}: reads a variable')
        for query in re.findall(r'\[\s*(\S+)', bare):
            if query not in QUERIES:
                failures.append(f'{path}: line {start}: runs {query}')
    if commands == 0:
        failures.append(f'{path}: no command')
    return failures


# make signoff names each run's folder after the run, so a folder that holds
# another run (the other grade's, say) is refused.
def signoff_figures(run):
    with open(os.path.join(run, 'report.json')) as handle:
        report = json.load(handle)
    name = os.path.basename(os.path.normpath(run))
    if report['name'] != name:
        raise ValueError(f'{run} holds run {report["name"]}, not {name}')
    return report['figures']


def session(args, mode, corner, sdc, out):
    log = os.path.join(out, f'{mode}_{corner}.log')
    environment = dict(os.environ, CORNER=corner, SDC=sdc, DESIGN=args.design,
                       REPORT=os.path.join(out, f'{mode}_{corner}'))
    environment.setdefault('LEVEL_DIR', f'build/{args.level}')
    with open(log, 'w') as handle:
        try:
            status = subprocess.run(['sta', '-no_init', '-exit', 'scripts/check_sdc.tcl'], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            status = 'time-out'
    with open(log) as handle:
        return status, handle.read().splitlines(), log


def judge(status, lines, log):
    failures = []
    slack = {}
    accepted = {}
    phase = 'libraries'
    for line in lines:
        if line in ('design begin', 'constraints begin', 'open gates begin'):
            phase = line.rsplit(' ', 1)[0]
            continue
        if line == 'constraints end' or line.startswith('open gates end'):
            phase = 'timing'
            continue
        # making an open gate's enable don't-care contradicts its propagated 1
        if phase == 'open gates' and re.match(
                r'Warning 1521: propagated logic value 1 differs from constraint value of X on pin \S+/(SE|ENA)\.$',
                line):
            continue
        warned = re.match(r'(Warning|Error|\[WARNING|\[ERROR)', line)
        if warned and (phase != 'libraries' or line.startswith(('Error', '[ERROR'))):
            failures.append(f'{"constraint" if phase == "constraints" else phase} warning: {line}')
        if line.startswith(('rejected: ', 'unparsed: ')):
            failures.append(line)
        match = re.match(r'accepted: (.*?): \S+, (.*)$', line)
        if match:
            accepted[match.groups()] = accepted.get(match.groups(), 0) + 1
        match = re.match(r'worst slack (max|min) (\S+)$', line)
        if match:
            try:
                slack[match.group(1)] = float(match.group(2))
            except ValueError:
                failures.append(f'unparsed slack: {line}')
    if status != 0 or 'sdc check done' not in lines:
        failures.append(f'sta ended with status {status}, see {log}')
    return failures, slack, accepted


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument('--level', required=True)
    parser.add_argument('--design', required=True)
    parser.add_argument('--grade', default='')
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--signoff', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--modes', nargs='+', default=['func', 'shift'])
    parser.add_argument('--corners', nargs='+', default=['SS', 'TT', 'FF'])
    args = parser.parse_args()
    label = args.level + args.grade
    os.makedirs(args.out, exist_ok=True)
    failures = []

    try:
        figures = signoff_figures(args.signoff)
    except (OSError, KeyError, ValueError) as error:
        print(f'FAIL {label}: no sign-off figures: {error}')
        print('STANDALONE SDC FAIL')
        return 1

    notes = []
    print(f'{"level":<20} {"mode":<6} {"corner":<6} {"check":<6} {"sign-off ps":>12} {"sdc ps":>10} {"time s":>7}')
    for mode in args.modes:
        for corner in args.corners:
            sdc = os.path.join(args.sdc, f'{args.design}{args.grade}_{mode}_{corner}.sdc')
            try:
                failures += [f'{mode} {corner}: {failure}' for failure in plain_sdc(sdc)]
            except OSError as error:
                failures.append(f'{mode} {corner}: {error}')
                continue
            start = time.time()
            status, lines, log = session(args, mode, corner, sdc, args.out)
            seconds = time.time() - start
            found, slack, accepted = judge(status, lines, log)
            failures += [f'{mode} {corner}: {failure}' for failure in found]
            for (kind, reason), count in sorted(accepted.items()):
                notes.append(f'{mode} {corner}: {count} {kind}, {reason}')
            for side, check in (('max', 'setup'), ('min', 'hold')):
                key = f'{check}_slack_{mode}_{corner}_ns'
                if key not in figures:
                    failures.append(f'{mode} {corner}: sign-off has no {key}')
                    continue
                expected = figures[key] * 1000
                if side not in slack:
                    failures.append(f'{mode} {corner}: no {check} slack reported')
                    continue
                print(f'{label:<20} {mode:<6} {corner:<6} {check:<6} {expected:12.3f} {slack[side]:10.3f} '
                      f'{seconds:7.0f}')
                if abs(slack[side] - expected) > TOLERANCE_PS:
                    failures.append(f'{mode} {corner}: {check} slack {slack[side]:.3f} ps, '
                                    f'sign-off {expected:.3f} ps')

    for note in notes:
        print(f'accepted {note}')
    for failure in failures:
        print(f'FAIL {failure}')
    print(f'STANDALONE SDC {label} ' + ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
