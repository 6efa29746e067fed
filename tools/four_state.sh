#!/bin/bash
# Four-state run of the testbench (+test=fourstate) in poppy: no control output of kva_engine
# may be unknown after reset. With --self-test the bench drives cmd_tvalid unknown, and the run
# must then fail on an unknown control output. With --gate the bench runs on the routed netlists
# of both levels in place of the RTL.
set -u
cd "$(dirname "$0")/.."

self_test=0
gate=0
attn_netlist=build/kva_attn/final/final.v
engine_netlist=build/kva_engine/final/final.v
while [ $# -gt 0 ]; do
  case $1 in
    --self-test) self_test=1 ;;
    --gate) gate=1 ;;
    --attn)
      [ $# -ge 2 ] || { echo "four_state: $1 needs a value"; exit 2; }
      attn_netlist=$2
      shift
      ;;
    --engine)
      [ $# -ge 2 ] || { echo "four_state: $1 needs a value"; exit 2; }
      engine_netlist=$2
      shift
      ;;
    *)
      echo "usage: tools/four_state.sh [--self-test] [--gate [--attn NETLIST] [--engine NETLIST]]"
      exit 2
      ;;
  esac
  shift
done

if [ $gate -eq 0 ]; then
  level=RTL
  out=${FOUR_STATE_OUT:-build/bench/four_state}
else
  level="routed netlists"
  out=${FOUR_STATE_OUT:-build/bench/four_state-gate}
fi
mkdir -p "$out"

# the same sources as the sign-off bench: macro models, RTL, then the bench
if [ $gate -eq 0 ]; then
  python3 - > "$out/files.f" <<'PY'
import json, os, re
design = json.load(open(os.environ.get("KVA_ENGINE_DESIGN", "designs/kva_engine.json")))
models = re.findall(r'^model\s*=\s*\[(.*?)\]', open("signoff/kva_engine.toml").read(), re.M)
paths = [path for group in models for path in re.findall(r'"([^"]+)"', group)]
print("\n".join(paths + design["files"] + design["bench"]["files"]))
PY
  cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  options=()
fi

# Routed netlists: copies of both levels' netlists, since the flow may rewrite them while we run,
# in place of the RTL. Of the RTL only the package stays, for the bench.
if [ $gate -eq 1 ]; then
  rm -rf "$out/inputs"
  mkdir -p "$out/inputs" "$out/cells"
  for input in "$attn_netlist" "$engine_netlist"; do
    [ -s "$input" ] || { echo "four_state: FAIL, missing netlist $input"; exit 1; }
  done
  cp "$attn_netlist" "$out/inputs/kva_attn.v"
  cp "$engine_netlist" "$out/inputs/kva_engine.v"
  {
    echo "kva_attn netlist: $attn_netlist ($(stat -c %y "$attn_netlist"))"
    echo "kva_engine netlist: $engine_netlist ($(stat -c %y "$engine_netlist"))"
  } > "$out/inputs/sources.txt"

  if ! python3 - "$out/inputs/kva_attn.v" "$out/inputs/kva_engine.v" > "$out/files.f" <<'PY'
import json, os, re, sys
design = json.load(open(os.environ.get("KVA_ENGINE_DESIGN", "designs/kva_engine.json")))
models = re.findall(r'^model\s*=\s*\[(.*?)\]', open("signoff/kva_engine.toml").read(), re.M)
paths = [path for group in models for path in re.findall(r'"([^"]+)"', group)]
netlists = sys.argv[1:]
defined = set()
for netlist in netlists:
    defined |= set(re.findall(r'^module\s+(\w+)', open(netlist).read(), re.M))
if not {"kva_engine", "kva_attn"} <= defined:
    sys.exit("four_state: FAIL, the netlists define no kva_engine or no kva_attn")
packages = [path for path in design["files"] if re.search(r'^\s*package\s', open(path).read(), re.M)]
print("\n".join(paths + netlists + packages + design["bench"]["files"]))
PY
  then
    exit 1
  fi

  cells=$out/cells/asap7_cells.v
  python3 tests/gate/cells.py "$cells" > "$out/cells/cells.log" || { cat "$out/cells/cells.log"; exit 1; }
  options=(-nospecify)
fi

if [ $self_test -eq 1 ]; then
  log=$out/unknown_input.log
  extra=+unknown_cmd_tvalid
else
  log=$out/run.log
  extra=
fi

start=$(date +%s)
poppy sim -f "$out/files.f" -v "$cells" "${options[@]}" --timescale 1ns/1ps --top kva_tb --threads 4 \
  --build-threads 4 --cache "$out/cache" +test=fourstate $extra +period_ns=0.851 > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
# The simulator may close with a count of its compile warnings, which says nothing of the run.
last=$(grep -v -e '^FIGURE ' -e '^\s*$' -e '^poppy: warning: ' "$log" | tail -n 1)
grep -m 10 -e "BENCH FAIL" -e "ERROR" "$log"

# The self-test passes only on the watch's own message, so a crash or a missing tool fails it.
if [ -n "$extra" ]; then
  if grep -q "BENCH FAIL fourstate: unknown control output" "$log" && [ "$last" != "BENCH PASS" ]; then
    echo "four_state self-test ($level): PASS, the run fails on an unknown control output in $seconds s"
  else
    echo "four_state self-test ($level): FAIL, an unknown cmd_tvalid went unreported (exit $code), see $log"
    exit 1
  fi
elif [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
  echo "four_state ($level): PASS in $seconds s"
else
  echo "four_state ($level): FAIL (exit $code), see $log"
  exit 1
fi
