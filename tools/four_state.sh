#!/bin/bash
# Runs the testbench's four-state run (+test=fourstate) in poppy: no control output of kva_engine
# may be unknown after reset. Passes on exit 0 with BENCH PASS as the last line.
set -u
cd "$(dirname "$0")/.."

out=build/bench/four_state
mkdir -p "$out"

# the same sources as the sign-off bench: macro models, RTL, then the bench
python3 - > "$out/files.f" <<'PY'
import json, re
design = json.load(open("designs/kva_engine.json"))
models = re.findall(r'^model\s*=\s*\[(.*?)\]', open("signoff/kva_engine.toml").read(), re.M)
paths = [path for group in models for path in re.findall(r'"([^"]+)"', group)]
print("\n".join(paths + design["files"] + design["bench"]["files"]))
PY

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
poppy sim -f "$out/files.f" -v "$cells" --timescale 1ns/1ps --top kva_tb --threads 4 --build-threads 4 \
  --cache "$out/cache" +test=fourstate +period_ns=0.851 > "$out/run.log" 2>&1
code=$?
last=$(grep -v -e '^FIGURE ' -e '^\s*$' "$out/run.log" | tail -n 1)
grep -m 10 -e "BENCH FAIL" -e "ERROR" "$out/run.log"
if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/run.log"; then
  echo "four_state: PASS"
else
  echo "four_state: FAIL (exit $code), see $out/run.log"
  exit 1
fi
