#!/usr/bin/env bash
# usage: tests/layer_xor_test.sh [BASE_GDS [WORK_FOLDER]]
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
base="$(realpath "${1:-$root/build/kafue_corr/6_final.gds}")"
work="${2:-$(mktemp -d)}"
python="${PYTHON_EXE:-python3}"
mkdir -p "$work"

# changed copies of the base: a cell moved by one site, a cell added over a
# filler, and a wire and a cut added on routing layers only
if ! "$python" - "$base" "$work" <<'EOF'
import sys

import klayout.db as db

base, work = sys.argv[1:3]
layout = db.Layout()
layout.read(base)
top = layout.top_cell()
cells = [inst for inst in top.each_inst() if "_ASAP7_75t_" in inst.cell.name
         and not inst.cell.name.startswith(("FILLER", "TAPCELL", "DECAP"))]
fillers = [inst for inst in top.each_inst() if inst.cell.name.startswith("FILLER_")]
if not cells or not fillers:
    sys.exit(f"no standard cells or fillers in {base}")

cell = cells[len(cells) // 2]
where = cell.dcplx_trans.disp
print(f"moved: {cell.cell.name} at {where.x:.3f},{where.y:.3f} um by 0.054 um east")
cell.transform(db.DTrans(0.054, 0.0))
layout.write(f"{work}/moved.gds")
cell.transform(db.DTrans(-0.054, 0.0))

filler = fillers[len(fillers) // 2]
where = filler.dcplx_trans.disp
print(f"added: INVx2_ASAP7_75t_R over {filler.cell.name} at {where.x:.3f},{where.y:.3f} um")
inverter = layout.cell("INVx2_ASAP7_75t_R")
if inverter is None:
    sys.exit(f"no INVx2_ASAP7_75t_R in {base}")
added = top.insert(db.DCellInstArray(inverter.cell_index(), filler.dcplx_trans))
layout.write(f"{work}/added.gds")
added.delete()

print(f"metal: M3 wire and V2 cut near {where.x:.3f},{where.y:.3f} um")
top.shapes(layout.layer(30, 0)).insert(db.DBox(where.x, where.y + 0.3, where.x + 2.0, where.y + 0.318))
top.shapes(layout.layer(25, 0)).insert(db.DBox(where.x, where.y + 0.3, where.x + 0.018, where.y + 0.318))
layout.write(f"{work}/metal.gds")
EOF
then
  echo "could not build the changed copies of $base"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "not a layout" > "$work/corrupt.gds"
rm -f "$work/missing.gds"

passed=0
failed=0
check() {
  local name=$1 other=$2 status=$3 pattern=$4 started=$SECONDS
  "$python" "$root/scripts/layer_xor.py" "$base" "$other" > "$work/$name.txt" 2>&1
  local got=$?
  local verdict
  verdict="$(tail -n 1 "$work/$name.txt")"
  if [[ $got -eq $status && "$verdict" =~ $pattern ]]; then
    echo "pass  $name ($((SECONDS - started)) s): $verdict"
    passed=$((passed + 1))
  else
    echo "FAIL  $name ($((SECONDS - started)) s), exit $got, $status expected: $verdict"
    failed=$((failed + 1))
  fi
}

check same "$base" 0 '^layer XOR PASS: .* 0 base layers differ, 0 routing layers differ, 0 not compared$'
check moved "$work/moved.gds" 1 '^layer XOR FAIL: .*base layers differ: .*'
check added "$work/added.gds" 1 '^layer XOR FAIL: .*base layers differ: .*'
check metal "$work/metal.gds" 0 '^layer XOR PASS: .* 0 base layers differ, 2 routing layers differ, 0 not compared$'
check corrupt "$work/corrupt.gds" 1 '^layer XOR FAIL: cannot read'
check missing "$work/missing.gds" 1 '^layer XOR FAIL: cannot read .*no such file'

echo "reports in $work"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
