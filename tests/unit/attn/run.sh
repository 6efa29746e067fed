#!/bin/sh
# Builds the partition bench for B = 2, 3 and 4 and runs its cases; exits 1 on any miss.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${ATTN_BUILD:-$root/build/attn/unit}
here=$root/tests/unit/attn
stdcells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
status=0
mkdir -p "$build"
cd "$root" || exit 1

rtl=$(python3 -c "import json; print(' '.join(f for f in json.load(open('designs/kva_attn.json'))['files'] if not f.endswith('_pkg.sv')))")

# run TOKENS EXPECT PLUSARGS: EXPECT is pass, or the text that the failing run must print
run() {
  tokens=$1
  expect=$2
  shift 2
  log=$build/b$tokens.$(echo "$*" | tr -c 'a-zA-Z0-9\n' '_').log
  "$build/b$tokens/kva_attn_tb" +verilator+seed+1 +cases="$build/cases/b$tokens" "$@" +period_ns=0.851 > "$log" 2>&1
  code=$?
  last=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -n 1)
  if [ "$expect" = pass ] && [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass B=$tokens $*"
  elif [ "$expect" != pass ] && [ "$last" != "BENCH PASS" ] && grep -q "BENCH FAIL.*$expect" "$log"; then
    echo "pass B=$tokens $* (fails as it must)"
  else
    echo "MISS B=$tokens $* (see $log)"
    status=1
  fi
}

for tokens in 2 3 4; do
  mkdir -p "$build/b$tokens"
  sed "s/parameter int PASS_TOKENS = [0-9]*;/parameter int PASS_TOKENS = $tokens;/" rtl/kva_pkg.sv > "$build/b$tokens/kva_pkg.sv"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --assert --timescale 1ns/1ps \
    --x-initial unique --x-assign unique --top-module kva_attn_tb --Mdir "$build/b$tokens/obj" -o ../kva_attn_tb \
    "$build/b$tokens/kva_pkg.sv" $rtl models/fakeram7_64x256.sv models/fakeram7_256x34.sv \
    models/fakeregfile_32x46.sv -v "$stdcells" "$here/kva_attn_tb.sv" \
    > "$build/b$tokens/build.log" 2>&1 || { echo "MISS build B=$tokens (see $build/b$tokens/build.log)"; status=1; continue; }
  python3 "$here/gen_attn.py" --tokens $tokens --out "$build/cases/b$tokens" || { echo "MISS cases B=$tokens"; status=1; continue; }

  for name in p0 p1 p2 p3 long tiny spread flush; do
    run $tokens pass +test=$name
  done
  run $tokens pass +test=p1 +stalls +readout_delay=300
  run $tokens pass +test=p3 +stalls +seed=2
  run $tokens pass +test=spread +stalls +seed=3

  # bad inputs: an expected word with one bit flipped, and a case folder that is missing
  run $tokens "step 0 word 4" +test=p0 +planted_fault
  run $tokens "config.hex holds no step count" +test=absent
done

exit $status
