#!/bin/bash
# usage: [INVERTED0=HEX INVERTED1=HEX] eco_trial_map.sh OUT_DIR [FAMILY...]
# Maps the allocator change at its cut points (eco/allocator_cuts.v) onto the
# given cell families alone (the spare families by default) and prints the
# need per family.
set -euo pipefail
out=${1:?usage: eco_trial_map.sh OUT_DIR [FAMILY...]}
shift
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"

families="$*"
if [ -z "$families" ]; then
  families="INVx1 BUFx2 NAND2xp5 NOR2xp33 NAND3xp33 NOR3xp33 NAND4xp25 NOR4xp25
            AOI21xp5 OAI21xp5 AOI22xp5 OAI22xp5"
fi

# one liberty of the spare families, LVT at the slow corner
for part in SIMPLE AO OA INVBUF; do
  zcat "$lib_dir"/asap7sc7p5t_${part}_LVT_SS_nldm_*.lib.gz
done > "$out/cells.lib.full"
python3 - "$out/cells.lib.full" "$out/cells.lib" $families <<'PY'
import re, sys
text = open(sys.argv[1]).read()
keep = {name + "_ASAP7_75t_L" for name in sys.argv[3:]}
head = text[:text.index("\n  cell")]
cells = re.findall(r"\n  cell \((\w+)\) \{.*?\n  \}", text, re.S)
bodies = re.split(r"(?=\n  cell \()", text[len(head):])
kept = [body for body in bodies if (m := re.match(r"\n  cell \((\w+)\)", body)) and m.group(1) in keep]
found = {re.match(r"\n  cell \((\w+)\)", body).group(1) for body in kept}
if found != keep:
    sys.exit(f"families missing from the liberty: {sorted(keep - found)}")
tail = "\n}\n"
kept = [re.sub(r"\n\}\s*$", "", body) for body in kept]
open(sys.argv[2], "w").write(head + "".join(kept) + tail)
PY

yosys -q -l "$out/map.log" -p "
  read_verilog eco/allocator_cuts.v
  chparam -set INVERTED0 8'h${INVERTED0:-00} -set INVERTED1 8'h${INVERTED1:-00} allocator_cuts
  synth -flatten -top allocator_cuts
  abc -liberty $out/cells.lib
  opt_clean
  tee -o $out/map.stat stat -liberty $out/cells.lib
  write_verilog -noattr $out/allocator_cuts_mapped.v
"

python3 - "$out/map.stat" $families <<'PY'
import re, sys
text = open(sys.argv[1]).read()
counts = {m.group(2): int(m.group(1)) for m in re.finditer(r"^\s+(\d+)\s+[\d.]+\s+(\w+)_ASAP7_75t_L\s*$", text, re.M)}
if not counts:
    counts = {m.group(1): int(m.group(2)) for m in re.finditer(r"^\s+(\w+)_ASAP7_75t_L\s+(\d+)\s*$", text, re.M)}
if not counts:
    sys.exit("no cell counts in the mapping's statistics")
total = sum(counts.values())
for name in sys.argv[2:]:
    print(f"need {name:10s} {counts.get(name, 0):4d}")
print(f"need total      {total:4d}")
PY
