#!/bin/bash
# Four-state run of the testbench (+test=fourstate) in poppy: no control output of kva_engine
# may be unknown after reset. With --self-test the bench drives cmd_tvalid unknown, and the run
# must then fail on an unknown control output.
set -u
cd "$(dirname "$0")/.."

out=build/bench/four_state
mkdir -p "$out"

# the same sources as the sign-off bench: macro models, RTL, then the bench
python3 - > "$out/files.f" <<'PY'
import json, os, re
design = json.load(open(os.environ.get("KVA_ENGINE_DESIGN", "designs/kva_engine.json")))
models = re.findall(r'^model\s*=\s*\[(.*?)\]', open("signoff/kva_engine.toml").read(), re.M)
paths = [path for group in models for path in re.findall(r'"([^"]+)"', group)]
print("\n".join(paths + design["files"] + design["bench"]["files"]))
PY

if [ "${1:-}" = "--self-test" ]; then
  log=$out/unknown_input.log
  extra=+unknown_cmd_tvalid
else
  log=$out/run.log
  extra=
fi

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
poppy sim -f "$out/files.f" -v "$cells" --timescale 1ns/1ps --top kva_tb --threads 4 --build-threads 4 \
  --cache "$out/cache" +test=fourstate $extra +period_ns=0.851 > "$log" 2>&1
code=$?
last=$(grep -v -e '^FIGURE ' -e '^\s*$' "$log" | tail -n 1)
grep -m 10 -e "BENCH FAIL" -e "ERROR" "$log"

# The self-test passes only on the watch's own message, so a crash or a missing tool fails it.
if [ -n "$extra" ]; then
  if grep -q "BENCH FAIL fourstate: unknown control output" "$log" && [ "$last" != "BENCH PASS" ]; then
    echo "four_state self-test: PASS, the run fails on the unknown cmd_tready"
  else
    echo "four_state self-test: FAIL, an unknown cmd_tvalid went unreported (exit $code), see $log"
    exit 1
  fi
elif [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
  echo "four_state: PASS"
else
  echo "four_state: FAIL (exit $code), see $log"
  exit 1
fi
