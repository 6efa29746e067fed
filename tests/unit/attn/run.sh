#!/bin/sh
# Builds the partition bench for B = 2, 3 and 4 and runs model cases; exits 1 on any miss.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/attn/unit
here=$root/tests/unit/attn
stdcells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
status=0
mkdir -p "$build"
cd "$root" || exit 1

rtl=$(python3 -c "import json; print(' '.join(f for f in json.load(open('designs/kva_attn.json'))['files'] if not f.endswith('_pkg.sv')))")

# run TOKENS CASE EXPECT PLUSARGS: EXPECT is pass, or fail for the planted fault
run() {
  tokens=$1
  name=$2
  expect=$3
  shift 3
  log=$build/b$tokens.$name.$(echo "$*" | tr -c 'a-zA-Z0-9\n' '_').log
  "$build/b$tokens/kva_attn_tb" +case="$build/cases/b$tokens.$name" "$@" > "$log" 2>&1
  if [ "$expect" = pass ] && grep -q "kva_attn_tb: PASS" "$log"; then
    echo "pass B=$tokens $name $*"
  elif [ "$expect" = fail ] && grep -q "kva_attn_tb: FAIL" "$log"; then
    echo "pass B=$tokens $name $* (fails as it must)"
  else
    echo "MISS B=$tokens $name $* (see $log)"
    status=1
  fi
}

for tokens in 2 3 4; do
  mkdir -p "$build/b$tokens"
  sed "s/parameter int PASS_TOKENS = [0-9]*;/parameter int PASS_TOKENS = $tokens;/" rtl/kva_pkg.sv > "$build/b$tokens/kva_pkg.sv"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --assert \
    --top-module kva_attn_tb --Mdir "$build/b$tokens/obj" -o ../kva_attn_tb \
    "$build/b$tokens/kva_pkg.sv" $rtl models/fakeram7_64x256.sv models/fakeram7_256x34.sv \
    models/fakeregfile_32x46.sv "$stdcells" "$here/kva_attn_tb.sv" \
    > "$build/b$tokens/build.log" 2>&1 || { echo "MISS build B=$tokens (see $build/b$tokens/build.log)"; status=1; continue; }

  # partitions 0 to 3 over short, partial and empty pages, two steps back to back
  for partition in 0 1 2 3; do
    python3 "$here/gen_attn.py" $tokens $partition "$build/cases/b$tokens.p$partition" 97:100 33:4294967290 300:12345 40:0 || status=1
    run $tokens p$partition pass
    run $tokens p$partition pass +stalls=1 +readout_delay=300
  done
  python3 "$here/gen_attn.py" $tokens 0 "$build/cases/b$tokens.long" 1024:7 1:3 || status=1
  run $tokens long pass
  run $tokens p1 fail +planted_fault
done

exit $status
