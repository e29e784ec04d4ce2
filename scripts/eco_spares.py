#!/usr/bin/env python3
"""Maps the allocator change onto the free spares of the base top.

usage: eco_spares.py INVENTORY INVERTED0 INVERTED1 OUT_DIR

INVENTORY has a line "FAMILY COUNT" per spare family that has free cells.
INVERTED0 and INVERTED1 are the cut module's parameters (8-bit, hex). The
change (eco/allocator_cuts.v) is mapped by ABC onto one cell of each family.
A family whose need exceeds its free spares is taken out and the change is
mapped again, so that other families stand in for it. OUT_DIR/patch.tcl then
lists every patch cell with its family and connections, and the script fails
with the missing families named when no mapping fits the pool.
"""

import gzip
import glob
import json
import os
import re
import subprocess
import sys

# the cell that stands for each family in the mapping
FAMILIES = {
    "INV": "INVx1", "NAND2": "NAND2xp5", "NOR2": "NOR2xp33", "AND2": "AND2x2", "OR2": "OR2x2",
    "NAND3": "NAND3xp33", "NOR3": "NOR3xp33", "NAND4": "NAND4xp25", "NOR4": "NOR4xp25",
    "AOI21": "AOI21xp5", "OAI21": "OAI21xp5", "AO21": "AO21x1", "OA21": "OA21x2",
    "AOI22": "AOI22xp5", "OAI22": "OAI22xp5", "AO22": "AO22x1", "BUF": "BUFx2",
}


def read_inventory(path):
    free = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or not fields[1].isdigit():
                sys.exit(f"FAIL {path}:{number}: unparsed line: {line.rstrip()}")
            free[fields[0]] = int(fields[1])
    return free


def liberty(families, out_dir):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    text = ""
    for part in ("SIMPLE", "AO", "OA", "INVBUF"):
        names = glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{part}_LVT_SS_nldm_*.lib.gz"))
        if len(names) != 1:
            sys.exit(f"FAIL no single {part} liberty in {lib_dir}")
        with gzip.open(names[0], "rt") as handle:
            text += handle.read()
    first = text.index("\n  cell (")
    head = text[:first]
    wanted = {FAMILIES[family] + "_ASAP7_75t_L" for family in families}
    kept = []
    for body in re.split(r"(?=\n  cell \()", text[first:]):
        match = re.match(r"\n  cell \((\w+)\)", body)
        if match and match.group(1) in wanted:
            kept.append(re.sub(r"\n\}\s*$", "", body))
            wanted.discard(match.group(1))
    if wanted:
        sys.exit(f"FAIL cells missing from the liberty: {sorted(wanted)}")
    # one file per mapping, because ABC can take a rewritten liberty of the
    # same name for the one that it read before
    path = os.path.join(out_dir, f"spares_{len(families)}.lib")
    with open(path, "w") as handle:
        handle.write(head + "".join(kept) + "\n}\n")
    return path


def synthesize(families, inverted, out_dir):
    lib = liberty(families, out_dir)
    result = os.path.join(out_dir, "patch.json")
    if os.path.exists(result):
        os.remove(result)
    script = (f"read_verilog eco/allocator_cuts.v; "
              f"chparam -set INVERTED0 8'h{inverted[0]:02x} -set INVERTED1 8'h{inverted[1]:02x} allocator_cuts; "
              f"synth -flatten -top allocator_cuts; abc -liberty {lib}; opt_clean; "
              f"write_json {out_dir}/patch.json")
    run = subprocess.run(["yosys", "-q", "-l", os.path.join(out_dir, "map.log"), "-p", script],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(result):
        return None
    with open(result) as handle:
        return json.load(handle)["modules"]["allocator_cuts"]


def family_of(cell_type):
    base = cell_type.replace("_ASAP7_75t_L", "")
    for family, cell in FAMILIES.items():
        if cell == base:
            return family
    sys.exit(f"FAIL mapped cell {cell_type} is of no spare family")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    inventory, out_dir = sys.argv[1], sys.argv[4]
    inverted = (int(sys.argv[2], 16), int(sys.argv[3], 16))
    os.makedirs(out_dir, exist_ok=True)
    free = read_inventory(inventory)
    allowed = [family for family in FAMILIES if free.get(family, 0) > 0]
    removed = [family for family in FAMILIES if family not in allowed]

    while True:
        module = synthesize(allowed, inverted, out_dir) if allowed else None
        if module is None:
            sys.exit("FAIL no mapping of the change fits the spares; missing families: "
                     + " ".join(removed))
        need = {}
        for cell in module["cells"].values():
            family = family_of(cell["type"])
            need[family] = need.get(family, 0) + 1
        short = [family for family in need if need[family] > free.get(family, 0)]
        print("mapping on " + " ".join(allowed) + ": " +
              " ".join(f"{family} {need[family]}/{free.get(family, 0)}" for family in sorted(need)))
        if not short:
            break
        for family in short:
            if family in allowed:
                allowed.remove(family)
                removed.append(family)
            print(f"{family} needs {need[family]} and has {free.get(family, 0)} free: mapped again without it")

    # nets by bit, ports by name and index
    names = {}
    for port, data in module["ports"].items():
        for index, bit in enumerate(data["bits"]):
            names[bit] = f"{port}[{index}]" if len(data["bits"]) > 1 else port
    with open(os.path.join(out_dir, "patch.tcl"), "w") as out:
        out.write("# written by scripts/eco_spares.py from eco/allocator_cuts.v\n")
        out.write(f"set patch_inverted {{{inverted[0]} {inverted[1]}}}\n")
        for port, data in module["ports"].items():
            for index, bit in enumerate(data["bits"]):
                if isinstance(bit, str):
                    sys.exit(f"FAIL port {port}[{index}] is the constant {bit}")
                out.write(f"lappend patch_ports [list {{{names[bit]}}} {data['direction']} n{bit}]\n")
        for name, cell in sorted(module["cells"].items()):
            pins = []
            for pin, bits in cell["connections"].items():
                if len(bits) != 1 or isinstance(bits[0], str):
                    sys.exit(f"FAIL cell {name} pin {pin} is tied to {bits}")
                pins.append(f"{pin} n{bits[0]}")
            out.write(f"lappend patch_cells [list {{{name}}} {family_of(cell['type'])} {{{' '.join(pins)}}}]\n")
    print("need " + " ".join(f"{family} {count}" for family, count in sorted(need.items()))
          + f", {sum(need.values())} cells")


if __name__ == "__main__":
    main()
