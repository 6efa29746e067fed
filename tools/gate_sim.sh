#!/bin/bash
# Scan shift and memory BIST on the routed netlists of both levels, in poppy
set -u
cd "$(dirname "$0")/.."

mode=${1:-}
shift || true
levels="kva_attn kva_engine"
attn_netlist=build/kva_attn/final/final.v
engine_netlist=build/kva_engine/final/final.v
attn_log=build/kva_attn/logs/place.log
engine_log=${KVA_ENGINE_PLACE_LOG:-build/kva_engine/logs/place.log}
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { echo "gate_sim: $1 needs a value"; exit 2; }
  case $1 in
    --level) levels=$2 ;;
    --attn) attn_netlist=$2 ;;
    --engine) engine_netlist=$2 ;;
    --attn-log) attn_log=$2 ;;
    --engine-log) engine_log=$2 ;;
    *) echo "gate_sim: unknown option $1"; exit 2 ;;
  esac
  shift 2
done
case $mode in
  scan|scan-cases|bist|bist-cases) ;;
  *)
    echo "usage: tools/gate_sim.sh scan|scan-cases|bist|bist-cases [--level kva_attn|kva_engine]"
    echo "         [--attn NETLIST] [--engine NETLIST] [--attn-log PLACE_LOG] [--engine-log PLACE_LOG]"
    exit 2
    ;;
esac

out=build/gate/$mode
rm -rf "$out/logs" "$out/inputs" "$out/summary.txt"
mkdir -p "$out/logs" "$out/inputs" "$out/lists"

# Copies of the inputs, since the flow may rewrite them while we run
for input in "$attn_netlist" "$engine_netlist" "$attn_log" "$engine_log"; do
  [ -s "$input" ] || { echo "gate_sim: FAIL, missing input $input"; exit 1; }
done
cp "$attn_netlist" "$out/inputs/kva_attn.v"
cp "$engine_netlist" "$out/inputs/kva_engine.v"
cp "$attn_log" "$out/inputs/kva_attn.place.log"
cp "$engine_log" "$out/inputs/kva_engine.place.log"
{
  echo "kva_attn netlist: $attn_netlist ($(stat -c %y "$attn_netlist"))"
  echo "kva_engine netlist: $engine_netlist ($(stat -c %y "$engine_netlist"))"
} > "$out/inputs/sources.txt"

cells=build/gate/cells/asap7_cells.v
mkdir -p "$(dirname "$cells")"
python3 tests/gate/cells.py "$cells" > "$out/logs/cells.log" || { cat "$out/logs/cells.log"; exit 1; }

# File lists: macro models as the sign-off takes them, netlists, then the harness. Around the
# bench, the partition's level keeps the top in RTL with the four partition netlists inside, and
# the top's level reads the RTL package alone.
file_list() {
  local level=$1 harness=$2
  shift 2
  python3 - "$level" "$harness" "$@" <<'EOF'
import json, os, re, sys
level, harness, netlists = sys.argv[1], sys.argv[2], sys.argv[3:]
design = json.load(open(os.environ.get("KVA_ENGINE_DESIGN", "designs/kva_engine.json")))
models = re.findall(r'^model\s*=\s*\[(.*?)\]', open("signoff/kva_engine.toml").read(), re.M)
paths = [path for group in models for path in re.findall(r'"([^"]+)"', group)]
defined = set()
for netlist in netlists:
    defined |= set(re.findall(r'^module\s+(\w+)', open(netlist).read(), re.M))
rtl = []
for path in design["files"] if harness == "bench" else []:
    text = open(path).read()
    modules = set(re.findall(r'^\s*module\s+(\w+)', text, re.M))
    if re.search(r'^\s*package\s', text, re.M) or (level == "kva_attn" and not modules & defined):
        rtl.append(path)
bench = design["bench"]["files"] if harness == "bench" else ["tests/gate/kva_gate_scan_check.sv", harness]
print("\n".join(paths + netlists + rtl + bench))
EOF
}

# One simulation, judged on its last line: BENCH PASS with no BENCH FAIL and a clean exit.
# Its time and peak memory go into the summary.
run() {
  local name=$1 top=$2 list=$3
  shift 3
  local log=$out/logs/$name.log
  local usage=$out/logs/$name.usage
  /usr/bin/time -f "%e %M" -o "$usage" timeout 1800 \
    poppy sim -f "$list" -v "$cells" -nospecify --timescale 1ns/1ps --top "$top" --threads 4 --build-threads 4 \
    --cache "build/gate/cache/$(basename "$list" .f)" "$@" > "$log" 2>&1
  local code=$?
  local last
  last=$(grep -v -e '^FIGURE ' -e '^\s*$' "$log" | tail -n 1)
  read -r seconds kilobytes < <(tail -n 1 "$usage")
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  printf '%-4s %-44s %7.1f s %6d MB  %s\n' "$verdict" "$name" "$seconds" $(( kilobytes / 1024 )) \
    "$(grep -m 1 -e 'BENCH FAIL' -e 'error:' "$log")" | tee -a "$out/summary.txt"
  [ $verdict = PASS ]
}

# the level's expected chains, which must agree with the table kept in tests/gate
expected_chains() {
  local level=$1 table=$out/lists/$1.chains
  if [ "$level" = kva_attn ]; then
    python3 tests/gate/scan_expect.py flow/kva_attn.mk "$out/inputs/kva_attn.place.log" --output "$table"
  else
    python3 tests/gate/scan_expect.py flow/kva_engine.mk "$out/inputs/kva_engine.place.log" \
      --partition flow/kva_attn.mk "$out/inputs/kva_attn.place.log" --output "$table"
  fi || return 1
  if ! diff <(grep -v '^#' "$table") <(grep -v '^#' "tests/gate/$level.chains") > "$out/logs/$level.chains.diff"; then
    echo "FAIL $level: the stitch log gives other chains than tests/gate/$level.chains, see $out/logs/$level.chains.diff"
    return 1
  fi
}

scan_list() {
  local level=$1 netlist_attn=$2 netlist_engine=$3 name=$4
  if [ "$level" = kva_attn ]; then
    file_list kva_attn tests/gate/kva_attn_scan_tb.sv "$netlist_attn" > "$out/lists/$name.f"
  else
    file_list kva_engine tests/gate/kva_engine_scan_tb.sv "$netlist_attn" "$netlist_engine" > "$out/lists/$name.f"
  fi
}

bench_list() {
  local level=$1
  if [ "$level" = kva_attn ]; then
    file_list kva_attn bench "$out/inputs/kva_attn.v" > "$out/lists/bench_$level.f"
  else
    file_list kva_engine bench "$out/inputs/kva_attn.v" "$out/inputs/kva_engine.v" > "$out/lists/bench_$level.f"
  fi
}

# the bench's own entries for a test, from the design description
bench_entry() {
  python3 -c 'import json, os, sys; print(next(entry for entry in json.load(open(os.environ.get("KVA_ENGINE_DESIGN", "designs/kva_engine.json")))["bench"]["plusargs"] if entry.split()[0] == "+test=" + sys.argv[1]))' "$1"
}

failed=0
case $mode in

  scan)
    for level in $levels; do
      expected_chains "$level" || { failed=1; continue; }
      scan_list "$level" "$out/inputs/kva_attn.v" "$out/inputs/kva_engine.v" "scan_$level"
      run "scan_$level" "${level}_scan_tb" "$out/lists/scan_$level.f" "+chains=$out/lists/$level.chains" || failed=1
    done
    ;;

  scan-cases)
    # Each broken netlist, and a good one against a wrong table, must fail on exactly the chains broken.
    expected_chains kva_attn || exit 1
    expected_chains kva_engine || exit 1
    cases=(
      "attn_swap kva_attn 3,9 --swap 3 9"
      "attn_reorder kva_attn 5 --reorder 5"
      "attn_cut kva_attn 12 --cut 12"
      "attn_table kva_attn 7"
      "engine_partition_swap kva_engine 4,20 --swap-partitions u_attn0 u_attn1 4"
    )
    for entry in "${cases[@]}"; do
      read -r name level chains options <<< "$entry"
      bad=$out/inputs/$name.v
      table=$out/lists/$level.chains
      if [ "$name" = attn_table ]; then
        # a good netlist against a table that gives chain 7 one flop more
        table=$out/lists/$name.chains
        awk '$1 == 7 { $2 += 1; $3 = 1 - $3 } { print }' "$out/lists/kva_attn.chains" > "$table"
        scan_list kva_attn "$out/inputs/kva_attn.v" - "$name"
      elif [ "$level" = kva_attn ]; then
        python3 tests/gate/scan_break.py "$out/inputs/kva_attn.v" "$bad" $options || { failed=1; continue; }
        scan_list kva_attn "$bad" - "$name"
      else
        python3 tests/gate/scan_break.py "$out/inputs/kva_engine.v" "$bad" $options || { failed=1; continue; }
        scan_list kva_engine "$out/inputs/kva_attn.v" "$bad" "$name"
      fi
      if run "$name" "${level}_scan_tb" "$out/lists/$name.f" "+chains=$table"; then
        echo "FAIL $name: the scan check passed a broken case" | tee -a "$out/summary.txt"
        failed=1
        continue
      fi
      reported=$(sed -n 's/^BENCH FAIL scan: chain \([0-9]*\) .*/\1/p' "$out/logs/$name.log" | paste -sd, -)
      if [ "$reported" = "$chains" ]; then
        echo "ok   $name: fails on chains $reported as it must" | tee -a "$out/summary.txt"
      else
        echo "FAIL $name: failed on chains '$reported', not on $chains" | tee -a "$out/summary.txt"
        failed=1
      fi
    done
    ;;

  bist)
    for level in $levels; do
      bench_list "$level"
      for test in bist bist_fault ring; do
        read -r -a arguments <<< "$(bench_entry $test)"
        run "${test}_$level" kva_tb "$out/lists/bench_$level.f" "${arguments[@]}" +period_ns=0.851 || failed=1
        cycles=$(sed -n 's/^bist: \([0-9]*\) cycles from the start write to bist_done$/\1/p' "$out/logs/${test}_$level.log")
        [ -n "$cycles" ] && echo "     BIST took $cycles cycles from the start write to bist_done" | tee -a "$out/summary.txt"
      done
    done
    ;;

  bist-cases)
    for level in $levels; do
      bench_list "$level"

      # one stuck bit in each macro in turn, which BIST must report under the macro's index
      faults=0
      while read -r text index; do
        case $text in ''|'#'*) continue ;; esac
        faults=$(( faults + 1 ))
        run "fault_${index}_$level" kva_tb "$out/lists/bench_$level.f" +test=bist_fault "+sram_fault=$text" \
          "+fault_index=$index" +period_ns=0.851 || failed=1
      done < tests/gate/bist_faults.txt
      if [ $faults -ne 37 ]; then
        echo "FAIL $level: tests/gate/bist_faults.txt lists $faults macros, not 37" | tee -a "$out/summary.txt"
        failed=1
      fi

      # The same runs must fail when the bench is told the wrong index, or expects a pass.
      name=wrong_index_$level
      if run "$name" kva_tb "$out/lists/bench_$level.f" +test=bist_fault "+sram_fault=u_attn2.u_value.g_code[1]" \
          +fault_index=19 +period_ns=0.851 || ! grep -q "BENCH FAIL bist_fault: BIST_FAIL_LO" "$out/logs/$name.log"; then
        echo "FAIL $name: a fault in macro 18 passed as macro 19" | tee -a "$out/summary.txt"
        failed=1
      else
        echo "ok   $name: macro 18 is not taken for macro 19" | tee -a "$out/summary.txt"
      fi
      name=unexpected_fault_$level
      if run "$name" kva_tb "$out/lists/bench_$level.f" +test=bist "+sram_fault=u_attn1.u_stationary" +period_ns=0.851 \
          || ! grep -q "BENCH FAIL bist: bist_pass low" "$out/logs/$name.log"; then
        echo "FAIL $name: BIST passed with a stuck bit in macro 8" | tee -a "$out/summary.txt"
        failed=1
      else
        echo "ok   $name: BIST reports the stuck bit in macro 8" | tee -a "$out/summary.txt"
      fi
    done
    ;;
esac

if [ $failed -eq 0 ]; then
  echo "gate_sim $mode: PASS"
else
  echo "gate_sim $mode: FAIL, see $out/summary.txt and $out/logs"
fi
exit $failed
