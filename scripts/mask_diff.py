#!/usr/bin/env python3
"""Lists the GDS layers that differ between two revisions of one top cell.

usage: mask_diff.py BASE.gds ECO.gds [--allowed V1,M2,...] [--top NAME] [--kit DIR]
                    [--tile MICRONS] [--threads N]
"""
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


def split_name(text):
    words = text.split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1]), words[-1].lower()
    return text, ""


# The properties file names nearly every layer of the kit. The technology
# file adds the few that only the DEF reader writes, such as the die area.
def read_layer_names(kit):
    names = {}
    properties = ElementTree.parse(os.path.join(kit, "asap7.lyp"))
    for node in properties.iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (node.findtext("source") or "").strip())
        label = re.sub(r"^\d+\s*/\s*\d+\s*", "", " ".join((node.findtext("name") or "").split()))
        if source and label:
            names[(int(source[1]), int(source[2]))] = split_name(label)
    technology = ElementTree.parse(os.path.join(kit, "asap7.lyt"))
    for node in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", node.text or ""):
            names.setdefault((int(layer), int(datatype)), split_name(name.replace(".", " ")))
    return names


def flat_shape_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in placements:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + placements[index] * instance.size()
    counts = collections.Counter()
    for index, copies in placements.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            counts[layer] += copies * cell.shapes(layer).size()
    return counts


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.area += area


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers that differ between two revisions.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--allowed", default="", help="masks allowed to differ, comma separated")
    parser.add_argument("--top", help="top cell, by default the only top cell of the base")
    parser.add_argument("--kit", help="folder of asap7.lyp and asap7.lyt")
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=os.cpu_count())
    args = parser.parse_args()
    start = time.time()

    # layer map
    kit = args.kit
    if not kit:
        if not os.environ.get("FLOW_HOME"):
            fail("no layer map: FLOW_HOME is not set and --kit is not given")
        kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")
    try:
        names = read_layer_names(kit)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map in {kit}: {error}")
    if not names:
        fail(f"the layer map in {kit} names no layer")
    masks = {mask.lower(): mask for mask, _ in names.values()}
    allowed = set()
    for entry in filter(None, (entry.strip() for entry in args.allowed.split(","))):
        if entry.lower() not in masks:
            fail(f"{entry} in --allowed is no mask of the layer map")
        allowed.add(entry.lower())

    # layouts and top cells
    layouts = []
    for path in (args.base, args.eco):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
        layouts.append(layout)
    base, eco = layouts
    print(f"read {args.base} and {args.eco} in {time.time() - start:.1f} s")
    base_tops = sorted(cell.name for cell in base.top_cells())
    eco_tops = sorted(cell.name for cell in eco.top_cells())
    if base_tops != eco_tops:
        fail(f"the top cells differ: {' '.join(base_tops) or 'none'} in {args.base}, "
             f"{' '.join(eco_tops) or 'none'} in {args.eco}")
    top_name = args.top
    if not top_name:
        if len(base_tops) != 1:
            fail(f"{args.base} has {len(base_tops)} top cells, so --top must name one")
        top_name = base_tops[0]
    for tops, path in ((base_tops, args.base), (eco_tops, args.eco)):
        if top_name not in tops:
            fail(f"top cell {top_name} missing from {path}")
    if base.dbu != eco.dbu:
        fail(f"the database units differ: {base.dbu} and {eco.dbu} um")
    base_top = base.cell(top_name)
    eco_top = eco.cell(top_name)
    print(f"top cell {top_name}, tiles of {args.tile:g} um, {args.threads} threads")

    # flattened xor per layer
    # Texts make no mask, so the xor sees only polygons, while the shape counts
    # include texts. Shapes that are only cut or stacked differently give no xor.
    pairs = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    indexes = {pair: (base.layer(*pair), eco.layer(*pair)) for pair in pairs}
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    areas = {}
    for number, pair in enumerate(pairs):
        processor.input(f"base{number}", base_top.begin_shapes_rec(indexes[pair][0]))
        processor.input(f"eco{number}", eco_top.begin_shapes_rec(indexes[pair][1]))
        areas[pair] = AreaSum()
        processor.output(f"area{number}", areas[pair])
        # A layout smaller than one tile is processed whole, with _tile nil.
        xor = f"(base{number} ^ eco{number})"
        processor.queue(f"_output(area{number}, _tile ? {xor}.area(_tile.bbox) : {xor}.area)")
    processor.execute("mask xor")

    # report
    base_counts = flat_shape_counts(base, base_top)
    eco_counts = flat_shape_counts(eco, eco_top)
    square = base.dbu * base.dbu
    differing = []
    unnamed = []
    print(f"{'layer':<18} {'gds':>7} {'base shapes':>12} {'eco shapes':>12} {'xor area um2':>14}  result")
    for pair in pairs:
        base_index, eco_index = indexes[pair]
        differs = areas[pair].area > 0
        mask, purpose = names.get(pair, ("%d/%d" % pair, "(no name)"))
        if pair not in names:
            unnamed.append(pair)
        if differs and mask not in differing:
            differing.append(mask)
        name = f"{mask} {purpose}".strip()
        print(f"{name:<18} {'%d/%d' % pair:>7} {base_counts[base_index]:>12} {eco_counts[eco_index]:>12} "
              f"{areas[pair].area * square:>14.6f}  {'DIFFERS' if differs else 'SAME'}")
    print(f"differing masks: {', '.join(differing) or 'none'}")
    print(f"compared in {time.time() - start:.1f} s")

    forbidden = [mask for mask in differing if mask.lower() not in allowed]
    if unnamed:
        print(f"FAIL no name in the layer map for {', '.join('%d/%d' % pair for pair in unnamed)}")
    if forbidden:
        print(f"FAIL masks outside the allowed list differ: {', '.join(forbidden)}")
    if unnamed or forbidden:
        sys.exit(1)
    print(f"PASS {'only allowed masks differ: ' + ', '.join(differing) if differing else 'no mask differs'}")


if __name__ == "__main__":
    main()
