import csv
import heapq
import math
import re
import tomllib

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# psm ties each pin shape of an instance to the instance's own node with
# this resistance (TermConnection), which the current file does not list
TERMINAL_OHMS = 0.001


class GridError(Exception):
    pass


# Nodes are keyed (layer, x, y) in integer nanometres, so that the analysis'
# csv, the DEF and the LEF meet on exact points.
def nm(microns):
    return int(round(float(microns) * 1000))


def finite(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError
    return value


def is_ground(net):
    return net.upper() in ("VSS", "GND")


def read_rows(path, header):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise GridError(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        first = next(reader, None)
        if first is None or first[:len(header)] != header:
            raise GridError(f"{path} has no header line")
        for number, row in enumerate(reader, start=2):
            yield number, row


def read_currents(path):
    edges = []
    for number, row in read_rows(path, CURRENT_HEADER):
        try:
            layer0, x0, y0, layer1, x1, y1, amps = row
            if not layer0 or not layer1:
                raise ValueError
            edges.append(((layer0, nm(x0), nm(y0)), (layer1, nm(x1), nm(y1)), abs(finite(amps))))
        except ValueError:
            raise GridError(f"unparsed line {number} of {path}: {','.join(row)}")
    if not edges:
        raise GridError(f"{path} holds no segment")
    return edges


def read_voltages(path, instances=None):
    rows = []
    for number, row in read_rows(path, VOLTAGE_HEADER):
        try:
            inst, terminal, layer, x, y, volts = row
            inst = inst.replace("\\", "")
            entry = (inst, terminal, layer, nm(x), nm(y), finite(volts))
        except ValueError:
            raise GridError(f"unparsed line {number} of {path}: {','.join(row)}")
        if instances is None or inst in instances:
            rows.append(entry)
    return rows


def tcl_words(text):
    return [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', text)]


def read_setup(path):
    """volts, per-layer ohms, instance watts and source boxes of one net's run"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise GridError(f"cannot read {path}: {error.strerror}")
    found = {}
    for line in lines:
        match = re.match(r"set ::so::(volts|watts|ohms|sources|net) (.*)$", line)
        if match:
            found[match.group(1)] = match.group(2)
    missing = [key for key in ("net", "volts", "watts", "ohms", "sources") if key not in found]
    if missing:
        raise GridError(f"{path} sets no {', '.join('::so::' + key for key in missing)}")
    try:
        volts = float(tcl_words(found["volts"])[0])
        words = tcl_words(found["watts"])
        watts = {name: float(value) for name, value in zip(words[0::2], words[1::2])}
        words = tcl_words(found["ohms"])
        ohms = {name: float(value) for name, value in zip(words[0::2], words[1::2])}
        stack = words[0::2]
        pattern = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'
        body = found["sources"]
        sources = [(layer, int(x0), int(y0), int(x1), int(y1))
                   for layer, x0, y0, x1, y1 in re.findall(pattern, body)]
        if 2 * len(sources) != body.count("[list \"") or not sources:
            raise ValueError
    except (ValueError, IndexError):
        raise GridError(f"{path}: cannot read the analysis' settings")
    return {"net": tcl_words(found["net"])[0], "volts": volts, "watts": watts,
            "ohms": ohms, "stack": stack, "sources": sources}


def def_statements(handle, section):
    """yields the statements of one DEF section, each as a token list"""
    inside = False
    tokens = []
    for line in handle:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens[:-1]
            tokens = []
    raise GridError(f"DEF section {section} not found or not closed")


def read_def(path, nets, keep):
    """units, placements of the components that keep(name, master) selects,
    via cut counts, and the nets' special wiring"""
    design = {"units": None, "components": {}, "vias": {}, "wires": [], "placed_vias": []}
    try:
        handle = open(path)
    except OSError as error:
        raise GridError(f"cannot read {path}: {error.strerror}")
    try:
        with handle:
            read_def_sections(handle, design, path, nets, keep)
    except (ValueError, IndexError):
        raise GridError(f"{path}: cannot read its VIAS, COMPONENTS or SPECIALNETS")
    return design


def read_def_sections(handle, design, path, nets, keep):
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["units"] = int(line.split()[3])
            break
    if design["units"] is None:
        raise GridError(f"{path} has no UNITS line")

    for tokens in def_statements(handle, "VIAS"):
        name = tokens[1]
        if "VIARULE" in tokens:
            layers = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4]
            rows, columns = 1, 1
            if "ROWCOL" in tokens:
                at = tokens.index("ROWCOL")
                rows, columns = int(tokens[at + 1]), int(tokens[at + 2])
            design["vias"][name] = {"bottom": layers[0], "cut": layers[1], "top": layers[2],
                                    "cuts": rows * columns}
        else:
            rect_layers = [tokens[at + 1] for at, token in enumerate(tokens) if token == "RECT"]
            design["vias"][name] = {"rect_layers": rect_layers}

    for tokens in def_statements(handle, "COMPONENTS"):
        if not keep(tokens[1], tokens[2]):
            continue
        for status in ("FIXED", "PLACED", "COVER"):
            if status in tokens:
                at = tokens.index(status)
                design["components"][tokens[1]] = {
                    "master": tokens[2], "x": int(tokens[at + 2]), "y": int(tokens[at + 3]),
                    "orient": tokens[at + 5]}
                break

    for tokens in def_statements(handle, "SPECIALNETS"):
        if tokens[1] not in nets:
            continue
        read_special_wiring(tokens, design, path)


NET_ATTRIBUTES = ("USE", "WEIGHT", "SOURCE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "PROPERTY")


def read_special_wiring(tokens, design, path):
    net = tokens[1]
    starts = [at for at, token in enumerate(tokens)
              if token == "NEW" or (token == "ROUTED" and tokens[at - 1] == "+")]
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else len(tokens)
        piece = tokens[start + 1:end]
        # net attributes (+ USE, + WEIGHT) may follow the last wire
        for at, token in enumerate(piece):
            if token == "+" and at + 1 < len(piece) and piece[at + 1] in NET_ATTRIBUTES:
                piece = piece[:at]
                break
        layer, width = piece[0], int(piece[1])
        rest = piece[2:]
        while rest and rest[0] == "+":
            if rest[1] in ("SHAPE", "MASK", "STYLE"):
                rest = rest[3:]
            else:
                raise GridError(f"{path}: special wiring of {net} has '+ {rest[1]}', which is not read")
        points = []
        via = None
        at = 0
        while at < len(rest):
            if rest[at] == "(":
                x = rest[at + 1]
                y = rest[at + 2]
                close = rest.index(")", at)
                if x == "*":
                    x = points[-1][0]
                if y == "*":
                    y = points[-1][1]
                points.append((int(x), int(y)))
                at = close + 1
            elif rest[at] == "DO":
                raise GridError(f"{path}: via arrays in the special wiring of {net} are not read")
            elif via is None:
                via = rest[at]
                at += 1
            else:
                raise GridError(f"{path}: cannot read the special wiring of {net}: {' '.join(piece)}")
        if via is not None:
            if via not in design["vias"]:
                raise GridError(f"{path}: via {via} of {net} is not defined in VIAS")
            design["placed_vias"].append((net, via, points[-1][0], points[-1][1]))
        elif len(points) >= 2:
            design["wires"].append((net, layer, width, points))


def read_lef_pins(path, macro, nets):
    """a macro's size and its supply pins' rectangles, in microns"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise GridError(f"cannot read {path}: {error.strerror}")
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$",
                      text, re.M | re.S)
    if not match:
        raise GridError(f"{path} has no macro {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise GridError(f"{path}: macro {macro} has no SIZE")
    pins = {}
    for net in nets:
        pin = re.search(rf"^\s*PIN\s+{re.escape(net)}\s*$(.*?)^\s*END\s+{re.escape(net)}\s*$",
                        body, re.M | re.S)
        if not pin:
            raise GridError(f"{path}: macro {macro} has no pin {net}")
        rects = []
        layer = None
        for statement in pin.group(1).split(";"):
            words = statement.split()
            while words and words[0] in ("PORT", "END"):
                words = words[1:]
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    numbers = [float(word) for word in words[1:] if word != "MASK"][-4:]
                except ValueError:
                    numbers = []
                if layer is None or len(numbers) != 4:
                    raise GridError(f"{path}: cannot read pin {net} of {macro}: {' '.join(words)}")
                rects.append((layer, *(nm(value) for value in numbers)))
            elif words[0] in ("POLYGON", "VIA"):
                raise GridError(f"{path}: pin {net} of {macro} has a {words[0]}, which is not read")
        if not rects:
            raise GridError(f"{path}: pin {net} of {macro} has no shape")
        pins[net] = rects
    return (nm(size.group(1)), nm(size.group(2))), pins


def read_feed_points(path):
    """the top's M6-M7 vias over a partition, in its own coordinates"""
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        sources = data["power"]["sources"]
        return {net: [(layer, nm(x), nm(y)) for layer, x, y in points]
                for net, points in sources.items()}
    except OSError as error:
        raise GridError(f"cannot read {path}: {error.strerror}")
    except (tomllib.TOMLDecodeError, KeyError, ValueError, TypeError):
        raise GridError(f"{path} holds no [power] sources.NET lists of [layer, x, y]")


def own_feed_currents(own_dir, net):
    """current drawn at each feed box of the partition's own run, in the
    partition's coordinates; its database units are taken as nanometres, and
    a box that meets no listed via fails where it is used"""
    setup = read_setup(f"{own_dir}/{net}.tcl")
    edges = read_currents(f"{own_dir}/{net}.current.csv")
    boxes = setup["sources"]
    feeds = {box: 0.0 for box in boxes}

    def box_of(node):
        for box in boxes:
            layer, x0, y0, x1, y1 = box
            if node[0] == layer and x0 <= node[1] <= x1 and y0 <= node[2] <= y1:
                return box
        return None

    box_layers = {box[0] for box in boxes}
    inside = {}
    for node0, node1, amps in edges:
        for node in (node0, node1):
            if node not in inside and node[0] in box_layers:
                inside[node] = box_of(node)
    for node0, node1, amps in edges:
        box0, box1 = inside.get(node0), inside.get(node1)
        if box0 != box1:
            for box in (box0, box1):
                if box is not None:
                    feeds[box] += amps
    return feeds


def placement(design, instance):
    if instance not in design["components"]:
        raise GridError(f"{instance} is not placed in the DEF")
    component = design["components"][instance]
    if component["orient"] != "N":
        raise GridError(f"{instance} has orientation {component['orient']}, only N is handled")
    scale = 1000 / design["units"]
    return component["master"], round(component["x"] * scale), round(component["y"] * scale)


class Grid:
    """one net's resistor network as the analysis solved it, with the currents
    it wrote; node drops are rebuilt from the sources outward"""

    def __init__(self, net, edges, setup, design):
        self.net = net
        self.ground = is_ground(net)
        self.setup = setup
        self.edges = edges
        self.neighbours = {}
        for index, (node0, node1, _) in enumerate(edges):
            self.neighbours.setdefault(node0, []).append(index)
            self.neighbours.setdefault(node1, []).append(index)
        scale = 1000 / design["units"]
        self.rects = {}
        for wire_net, layer, width, points in design["wires"]:
            if wire_net != net:
                continue
            half = width * scale / 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                x0, y0, x1, y1 = (value * scale for value in (x0, y0, x1, y1))
                if x0 == x1:
                    rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                elif y0 == y1:
                    rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    raise GridError(f"{net}: a diagonal special wire on {layer} is not read")
                self.rects.setdefault(layer, []).append(rect)
        self.vias = {}
        for via_net, name, x, y in design["placed_vias"]:
            if via_net != net:
                continue
            via = design["vias"][name]
            if "cuts" not in via:
                stack = setup["stack"]
                layers = [layer for layer in via["rect_layers"] if layer in stack]
                ordered = sorted(set(layers), key=stack.index)
                if len(ordered) != 3:
                    raise GridError(f"{net}: cannot tell the cut layer of via {name}")
                via = {"bottom": ordered[0], "cut": ordered[1], "top": ordered[2],
                       "cuts": layers.count(ordered[1])}
            key = (via["bottom"], round(x * scale), round(y * scale))
            entry = self.vias.setdefault(key, {"cut": via["cut"], "top": via["top"], "cuts": 0})
            entry["cuts"] += via["cuts"]
        self.sources = [(layer, round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale))
                        for layer, x0, y0, x1, y1 in setup["sources"]]
        self.ohms_cache = {}
        self.by_layer = None

    def nodes_on(self, layer):
        if self.by_layer is None:
            self.by_layer = {}
            for node in self.neighbours:
                self.by_layer.setdefault(node[0], []).append(node)
        return self.by_layer.get(layer, [])

    def add_pin_rects(self, rects):
        for layer, x0, y0, x1, y1 in rects:
            self.rects.setdefault(layer, []).append((x0, y0, x1, y1))

    def is_source(self, node):
        layer, x, y = node
        return any(layer == source[0] and source[1] <= x <= source[3] and source[2] <= y <= source[4]
                   for source in self.sources)

    def via_of(self, node0, node1):
        lower, upper = sorted((node0, node1), key=lambda node: self.setup["stack"].index(node[0]))
        # psm merges nodes closer than its node pitch, so either end may
        # have moved off the via's centre
        for key in (lower, (lower[0], upper[1], upper[2])):
            via = self.vias.get(key)
            if via is not None and via["top"] == upper[0]:
                return via
        near = [via for key, via in self.vias.items()
                if key[0] == lower[0] and via["top"] == upper[0]
                and min(lower[1], upper[1]) - 500 <= key[1] <= max(lower[1], upper[1]) + 500
                and min(lower[2], upper[2]) - 500 <= key[2] <= max(lower[2], upper[2]) + 500]
        if len(near) == 1:
            return near[0]
        raise GridError(f"{self.net}: no single via in the DEF at {describe(lower)} to {describe(upper)}")

    def ohms(self, index):
        if index in self.ohms_cache:
            return self.ohms_cache[index]
        node0, node1, _ = self.edges[index]
        if node0[0] != node1[0]:
            via = self.via_of(node0, node1)
            value = self.setup["ohms"][via["cut"]] / via["cuts"]
        else:
            layer, x0, y0 = node0
            _, x1, y1 = node1
            length = abs(x1 - x0) + abs(y1 - y0)
            width = 0
            for rx0, ry0, rx1, ry1 in self.rects.get(layer, []):
                if rx0 <= min(x0, x1) and max(x0, x1) <= rx1 and ry0 <= min(y0, y1) and max(y0, y1) <= ry1:
                    width = max(width, (ry1 - ry0) if y0 == y1 else (rx1 - rx0))
            if width == 0:
                raise GridError(f"{self.net}: no shape in the layout carries the segment "
                                f"{describe(node0)} to {describe(node1)}")
            value = self.setup["ohms"][layer] * length / width
        self.ohms_cache[index] = value
        return value

    def drops(self, layers):
        """drop at every node reached from a source over the given layers,
        as the least sum of |I|R along a path. By the triangle inequality no
        path sums to less than the true drop, and the path that the current
        takes sums to exactly it, so the figure is exact wherever the current
        reaches a node without leaving these layers, and high elsewhere."""
        drop = {}
        queue = []
        for node in self.neighbours:
            if node[0] in layers and self.is_source(node):
                drop[node] = 0.0
                queue.append((0.0, node))
        if not queue:
            raise GridError(f"{self.net}: no node of the analysis lies in a source")
        heapq.heapify(queue)
        done = set()
        while queue:
            value, node = heapq.heappop(queue)
            if node in done:
                continue
            done.add(node)
            for index in self.neighbours[node]:
                node0, node1, amps = self.edges[index]
                other = node1 if node0 == node else node0
                if other[0] not in layers or other in done:
                    continue
                step = 0.0 if amps == 0 else amps * self.ohms(index)
                if other not in drop or value + step < drop[other]:
                    drop[other] = value + step
                    heapq.heappush(queue, (value + step, other))
        return drop


def describe(node):
    layer, x, y = node
    return f"{layer} ({x / 1000:.3f}, {y / 1000:.3f})"
