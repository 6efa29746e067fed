#!/bin/bash
# Generator of run 041's table (runs/041-mark-clearing.rst): builds the top-level bench with
# tests/run_bench.sh on rtl/ as it stands and on four copies of rtl/kva_cmd.sv, each with one
# line of the clearing of the loaded and valid marks on rst or BIST replaced by an empty
# statement, and runs the bench's bist and reset_main entries on each. It prints each build's
# verdicts and its first failures. It exits 1 when the unchanged RTL fails, when a line to plant
# is not found exactly once in that block, or when a planted fault passes either entry.
#
#   runs/041-mark-clearing/planted.sh [OUT]     OUT is build/041-mark-clearing unless given
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/041-mark-clearing}
rm -rf "$out"
mkdir -p "$out"

# name | the statement replaced, in the block under "if (rst || bist_clear_marks) begin"
faults=(
  "query|query_loaded <= 3'b000;"
  "basis|basis_loaded <= 2'b00;"
  "freq|freq_loaded <= 1'b0;"
  "entry|entry_valid <= '0;"
)

plant() {
  python3 - "$1" "$2" "$3" <<'PY'
import json, sys
name, statement, folder = sys.argv[1:]
lines = open("rtl/kva_cmd.sv").read().split("\n")
heads = [i for i, text in enumerate(lines) if text.strip() == "if (rst || bist_clear_marks) begin"]
if len(heads) != 1:
    sys.exit(f"plant {name}: {len(heads)} clearing blocks in rtl/kva_cmd.sv")
block = range(heads[0] + 1, heads[0] + 5)
hits = [i for i in block if lines[i].strip() == statement]
if len(hits) != 1:
    sys.exit(f"plant {name}: '{statement}' found {len(hits)} times in the clearing block")
lines[hits[0]] = lines[hits[0]].replace(statement, ";")
print(f"plant {name}: line {hits[0] + 1} of rtl/kva_cmd.sv, '{statement}' -> ';'")
open(f"{folder}/kva_cmd.sv", "w").write("\n".join(lines))
design = json.load(open("designs/kva_engine.json"))
if "rtl/kva_cmd.sv" not in design["files"]:
    sys.exit("plant: designs/kva_engine.json does not list rtl/kva_cmd.sv")
design["files"] = [f"{folder}/kva_cmd.sv" if f == "rtl/kva_cmd.sv" else f for f in design["files"]]
json.dump(design, open(f"{folder}/design.json", "w"), indent=1)
PY
}

status=0
echo "== unchanged RTL"
if ! BENCH_OUT="$out/unchanged" bash tests/run_bench.sh bist reset_main; then
  echo "planted: the unchanged RTL fails, so the planted faults show nothing"
  status=1
fi
for fault in "${faults[@]}"; do
  name=${fault%%|*}
  statement=${fault#*|}
  mkdir -p "$out/$name"
  echo "== $name"
  plant "$name" "$statement" "$out/$name" || { status=1; continue; }
  KVA_ENGINE_DESIGN="$out/$name/design.json" BENCH_OUT="$out/$name" bash tests/run_bench.sh bist reset_main
  for test in bist reset_main; do
    log="$out/$name/logs/$test.log"
    if grep -q "^BENCH PASS" "$log" 2>/dev/null && ! grep -q "BENCH FAIL" "$log"; then
      echo "planted: $name passes $test"
      status=1
    else
      grep "BENCH FAIL $test: RUN" "$log" | head -n 2 | sed "s/^/  $name $test: /"
    fi
  done
done
[ $status -eq 0 ] && echo "planted: the unchanged RTL passes and every planted fault fails both entries"
exit $status
