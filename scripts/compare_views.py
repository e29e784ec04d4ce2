#!/usr/bin/env python3
"""usage: compare_views.py DESIGN BASE_DIR OTHER_DIR CORNER...

Reads DIR/DESIGN.lef and DIR/DESIGN_CORNER.lib of two revisions of a block.
"""
import re
import sys
from collections import Counter

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"]+')


class Unparsed(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def tokens(text):
    text = re.sub(r'/\*.*?\*/', lambda comment: '\n' * comment.group(0).count('\n') or ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    line = 1
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word == '\n':
            line += 1
        yield word, line


def parse_liberty(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    position = 0

    def peek(skip_newlines=True):
        nonlocal position
        while skip_newlines and position < len(stream) and stream[position][0] == '\n':
            position += 1
        return stream[position] if position < len(stream) else (None, stream[-1][1] if stream else 0)

    def take(skip_newlines=True):
        nonlocal position
        word = peek(skip_newlines)
        position += 1
        return word

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    def body(group, top=False):
        while True:
            word, line = take()
            if word is None and top:
                return
            if word == '}' and not top:
                return
            if word is None or word in '(){}:;,':
                raise Unparsed(f'{path}: unparsed line {line} at "{word}"')
            follow, _ = take()
            if follow == ':':
                # A simple attribute ends at its semicolon, or at the end of
                # the line, where write_timing_model leaves some without one.
                value = []
                while True:
                    part, line = take(skip_newlines=False)
                    if part in (';', '\n'):
                        break
                    if part is None or part in '{}':
                        raise Unparsed(f'{path}: unparsed line {line} in attribute {word}')
                    value.append(unquote(part))
                group.attributes.setdefault(word, []).append(' '.join(value))
            elif follow == '(':
                args = []
                while True:
                    part, line = take()
                    if part == ')':
                        break
                    if part is None or part in '{};:':
                        raise Unparsed(f'{path}: unparsed line {line} in {word}')
                    if part != ',':
                        args.append(unquote(part))
                after, line = peek(skip_newlines=False)
                if after == '{':
                    take()
                    child = Group(word, args)
                    body(child)
                    group.groups.append(child)
                elif after in (';', '\n'):
                    take(skip_newlines=False)
                    group.attributes.setdefault(word, []).append(' '.join(args))
                elif after == '}':
                    group.attributes.setdefault(word, []).append(' '.join(args))
                else:
                    raise Unparsed(f'{path}: unparsed line {line} after {word}')
            else:
                raise Unparsed(f'{path}: unparsed line {line} at "{word}"')

    root = Group('file', [])
    body(root, top=True)
    libraries = [group for group in root.groups if group.kind == 'library']
    if len(libraries) != 1 or root.attributes:
        raise Unparsed(f'{path}: {len(libraries)} library groups')
    return libraries[0]


def cell_view(path, design):
    library = parse_liberty(path)
    cells = [group for group in library.groups if group.kind == 'cell' and group.args == [design]]
    if len(cells) != 1:
        raise Unparsed(f'{path}: {len(cells)} cells named {design}')
    pins = {}
    arcs = Counter()

    def visit(group, direction):
        for child in group.groups:
            if child.kind not in ('pin', 'bus', 'bundle'):
                continue
            own = child.attributes.get('direction', [direction])[0]
            for name in child.args:
                if child.kind == 'pin':
                    pins[name] = own
                    for timing in child.groups:
                        if timing.kind != 'timing':
                            continue
                        related = ' '.join(timing.attributes.get('related_pin', ['-'])).split()
                        kind = timing.attributes.get('timing_type', ['combinational'])[0]
                        sense = timing.attributes.get('timing_sense', ['-'])[0]
                        for source in related:
                            arcs[(name, source, kind, sense)] += 1
                else:
                    pins[name] = own
            visit(child, own)

    visit(cells[0], '-')
    return pins, arcs


def pin_blocks(lines):
    blocks = {}
    name = None
    for line in lines:
        match = re.match(r'\s*PIN (\S+)', line)
        if match:
            name = match.group(1)
            blocks[name] = []
        if name is not None:
            blocks[name].append(line.strip())
        if name is not None and re.match(rf'\s*END {re.escape(name)}\s*$', line):
            name = None
    return blocks


# write_abstract_lef writes no date or version, so the two LEFs must be equal
# in every line.
def compare_lef(base, other):
    failures = []
    with open(base) as handle:
        base_lines = handle.read().splitlines()
    with open(other) as handle:
        other_lines = handle.read().splitlines()
    if base_lines == other_lines:
        return failures, len(base_lines)
    base_pins = pin_blocks(base_lines)
    other_pins = pin_blocks(other_lines)
    for name in sorted(base_pins.keys() - other_pins.keys()):
        failures.append(f'lef: pin {name} missing in {other}')
    for name in sorted(other_pins.keys() - base_pins.keys()):
        failures.append(f'lef: pin {name} not in {base}')
    for name in sorted(base_pins.keys() & other_pins.keys()):
        if base_pins[name] != other_pins[name]:
            changed = [f'{a} / {b}' for a, b in zip(base_pins[name], other_pins[name]) if a != b]
            failures.append(f'lef: pin {name} differs: {changed[0] if changed else "length"}')
    if not failures:
        for number, (a, b) in enumerate(zip(base_lines, other_lines), 1):
            if a != b:
                failures.append(f'lef: line {number} differs: "{a.strip()}" / "{b.strip()}"')
                break
        else:
            failures.append(f'lef: {len(base_lines)} lines against {len(other_lines)}')
    return failures, len(base_lines)


def main():
    if len(sys.argv) < 5:
        print(__doc__)
        return 2
    design, base_dir, other_dir = sys.argv[1:4]
    corners = sys.argv[4:]
    failures = []

    base_lef = f'{base_dir}/{design}.lef'
    other_lef = f'{other_dir}/{design}.lef'
    try:
        found, lines = compare_lef(base_lef, other_lef)
        failures += found
        if not found:
            print(f'lef: {lines} lines equal')
    except OSError as error:
        failures.append(f'lef: {error}')

    for corner in corners:
        base_lib = f'{base_dir}/{design}_{corner}.lib'
        other_lib = f'{other_dir}/{design}_{corner}.lib'
        try:
            base_pins, base_arcs = cell_view(base_lib, design)
            other_pins, other_arcs = cell_view(other_lib, design)
        except (OSError, Unparsed) as error:
            failures.append(f'{corner}: {error}')
            continue
        # arcs are compared as a set, so the tables may differ
        if not base_pins or not base_arcs:
            failures.append(f'{corner}: {base_lib} has {len(base_pins)} pins and {sum(base_arcs.values())} arcs')
            continue
        found = []
        for name in sorted(base_pins.keys() - other_pins.keys()):
            found.append(f'{corner}: pin {name} missing in {other_lib}')
        for name in sorted(other_pins.keys() - base_pins.keys()):
            found.append(f'{corner}: pin {name} not in {base_lib}')
        for name in sorted(base_pins.keys() & other_pins.keys()):
            if base_pins[name] != other_pins[name]:
                found.append(f'{corner}: pin {name} is {base_pins[name]} in {base_lib}, '
                             f'{other_pins[name]} in {other_lib}')
        for arc in sorted((base_arcs - other_arcs).elements()):
            found.append(f'{corner}: arc missing in {other_lib}: pin {arc[0]} related {arc[1]} {arc[2]} {arc[3]}')
        for arc in sorted((other_arcs - base_arcs).elements()):
            found.append(f'{corner}: arc not in {base_lib}: pin {arc[0]} related {arc[1]} {arc[2]} {arc[3]}')
        failures += found
        if not found:
            print(f'{corner}: {len(base_pins)} pins and {sum(base_arcs.values())} arcs equal')

    for failure in failures:
        print(f'FAIL {failure}')
    print('VIEWS ' + ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
