#!/bin/sh
# Runs the RTL in lockstep with the frozen RTL under the partition bench, a random partition
# bench and the top-level bench, and exits 1 on any miss. With --self-test it plants gating
# faults in copies of the RTL and shows each run failing on its fault.
#
#   LOCKSTEP_OUT=DIR     build and log in DIR instead of build/lockstep
#   LOCKSTEP_JOBS=N      compile with N jobs (default 4)
#   LOCKSTEP_TOKENS=LIST partition bench at these B (default 2 4)
#   LOCKSTEP_LEVELS=LIST some of attn, random and engine (default all three)
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1
out=${LOCKSTEP_OUT:-build/lockstep}
mkdir -p "$out/logs" && out=$(cd "$out" && pwd)
jobs=${LOCKSTEP_JOBS:-4}
tokens_list=${LOCKSTEP_TOKENS:-2 4}
levels=${LOCKSTEP_LEVELS:-attn random engine}
here=tests/unit/lockstep
stdcells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
status=0

# The RTL froze at this commit. Every module changed since then is taken from it again with
# _frozen added to its name and to every instance of a changed module, one module a file. A module
# added since then is used only by the changed RTL, so it has no frozen copy.
frozen_commit=5637301
src=$out/src
rm -rf "$src"
mkdir -p "$src/frozen"
changed=$(git diff --name-only --diff-filter=M "$frozen_commit" -- rtl/ | sed -n 's|^rtl/\(.*\)\.sv$|\1|p' | tr '\n' ' ')
if [ -z "$changed" ]; then
  echo "MISS no module has changed since $frozen_commit, so there is nothing to compare"
  exit 1
fi
# Both levels' tops are always copied, so that each frozen level holds its frozen modules.
for level in kva_attn kva_engine; do
  case " $changed " in *" $level "*) ;; *) changed="$changed $level" ;; esac
done
names=$(echo $changed | tr ' ' '|')
for module in $changed; do
  if ! git show "$frozen_commit:rtl/$module.sv" > "$src/frozen/$module.orig" 2> /dev/null; then
    echo "MISS rtl/$module.sv is new since $frozen_commit, so it has no frozen copy"
    exit 1
  fi
  sed -E "s/\b($names)\b/\1_frozen/g" "$src/frozen/$module.orig" > "$src/frozen/${module}_frozen.sv"
done
echo "lockstep: $(echo $changed | wc -w) modules changed since $frozen_commit: $changed"

# level_files LEVEL GATED_TOP: the level's sources with its top renamed, then the frozen copies
# of its changed modules
level_files() {
  level=$1
  gated=$2
  sed -E "s/^module $level\b/module ${level}_gated/" "rtl/$level.sv" > "$gated"
  for file in $(python3 -c "import json; print(' '.join(json.load(open('designs/$level.json'))['files']))"); do
    if [ "$file" = "rtl/$level.sv" ]; then
      echo "$gated"
    else
      echo "$file"
    fi
  done
  for file in $(python3 -c "import json; print(' '.join(json.load(open('designs/$level.json'))['files']))"); do
    module=$(basename "$file" .sv)
    if echo " $changed " | grep -q " $module "; then
      echo "$src/frozen/${module}_frozen.sv"
    fi
  done
}

# A run passes on its last line alone, with no failure printed and a clean exit.
judge() {
  log=$1
  code=$2
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$' "$log" | tail -n 1)
  [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"
}

# run NAME EXPECT BINARY PLUSARGS: EXPECT is pass, or the text that the failing run must print
run() {
  name=$1
  expect=$2
  binary=$3
  shift 3
  log=$out/logs/$name.$(echo "$*" | tr -c 'a-zA-Z0-9\n' '_' | cut -c 1-80).log
  timeout 1200 "$binary" "$@" < /dev/null > "$log" 2>&1
  code=$?
  if [ "$expect" = pass ] && judge "$log" $code; then
    echo "pass $name $(echo "$*" | sed 's/+cases=[^ ]* //') ($(grep -m 1 '^- lockstep:' "$log" | sed 's/^- lockstep: //'))"
  elif [ "$expect" != pass ] && ! judge "$log" $code && grep -q "BENCH FAIL.*$expect" "$log"; then
    echo "pass $name $* (fails as it must: $(grep -m 1 "BENCH FAIL.*$expect" "$log"))"
  else
    echo "MISS $name $* (exit $code, see $log)"
    grep -m 3 "BENCH FAIL" "$log"
    status=1
  fi
}

# build_attn DIR TOKENS TOP BENCH [--assert]: the partition in lockstep under one bench
build_attn() {
  dir=$1
  tokens=$2
  top=$3
  bench=$4
  shift 4
  mkdir -p "$dir"
  sed "s/parameter int PASS_TOKENS = [0-9]*;/parameter int PASS_TOKENS = $tokens;/" rtl/kva_pkg.sv > "$dir/kva_pkg.sv"
  files=$(level_files kva_attn "$dir/kva_attn_gated.sv" | grep -v '_pkg\.sv$')
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN "$@" --timescale 1ns/1ps \
    --x-initial unique --x-assign unique --top-module "$top" --Mdir "$dir/obj" -o "../$top" \
    "$dir/kva_pkg.sv" $files models/fakeram7_64x256.sv models/fakeram7_256x34.sv models/fakeregfile_32x46.sv \
    -v "$stdcells" "$here/kva_attn_lockstep.sv" "$bench" > "$dir/build.log" 2>&1
}

# build_engine DIR: the engine in lockstep under the top-level bench
build_engine() {
  dir=$1
  mkdir -p "$dir"
  models=$(python3 -c "import re; text = open('signoff/kva_engine.toml').read(); print(' '.join(p for g in re.findall(r'^model\s*=\s*\[(.*?)\]', text, re.M) for p in re.findall(r'\"([^\"]+)\"', g)))")
  bench=$(python3 -c "import json; print(' '.join(json.load(open('designs/kva_engine.json'))['bench']['files']))")
  files=$(level_files kva_engine "$dir/kva_engine_gated.sv")
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
    --x-initial unique --x-assign unique --top-module kva_tb --Mdir "$dir/obj" -o ../kva_tb \
    $models $files -v "$stdcells" "$here/kva_engine_lockstep.sv" $bench > "$dir/build.log" 2>&1
}

# the partition bench's cases in lockstep
attn_runs() {
  dir=$1
  tokens=$2
  binary=$dir/kva_attn_tb
  cases=$dir/cases
  python3 tests/unit/attn/gen_attn.py --tokens "$tokens" --out "$cases" > "$dir/cases.log" 2>&1 \
    || { echo "MISS cases B=$tokens (see $dir/cases.log)"; status=1; return; }
  python3 -c "import json; print('\\n'.join(json.load(open('designs/kva_attn.json'))['bench']['plusargs']))" \
    > "$dir/entries"
  while read -r entry; do
    # shellcheck disable=SC2086
    run "attn_b$tokens" pass "$binary" +verilator+seed+1 +cases="$cases" $entry +no_collisions +period_ns=0.851
  done < "$dir/entries"
}

if [ "${1:-}" = "--self-test" ]; then
  # Each planted fault goes into a copy of rtl/: the code memories' capture registers clocked in
  # the read cycle rather than the one after, the coefficient memory's gate left closed through
  # BIST, the accumulators' write clocks opened by the read enable, and at the top the basis
  # memories' gates left closed through BIST and the word memories' gates opened by writes alone.
  plant() {
    name=$1
    file=$2
    from=$3
    to=$4
    dir=$out/selftest/$name
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp rtl/*.sv "$dir/rtl/"
    sed -i "s/$from/$to/" "$dir/rtl/$file"
    if cmp -s "rtl/$file" "$dir/rtl/$file"; then
      echo "MISS self-test $name: the fault could not be planted in $file"
      status=1
      return 1
    fi
    ln -s "$root/designs" "$root/models" "$root/signoff" "$root/tb" "$root/tests" "$dir/"
  }

  # planted_build NAME COMMAND...: a build function run in the planted copy
  planted_build() {
    name=$1
    shift
    (cd "$out/selftest/$name" && "$@") \
      || { echo "MISS self-test $name: build failed (see $out/selftest/$name)"; status=1; return 1; }
  }

  if plant capture kva_sram_code.sv '\.enable(read_sampled)' '.enable(macro_enable \& ~macro_write)' \
    && planted_build capture build_attn "$out/selftest/capture/b2" 2 kva_attn_tb tests/unit/attn/kva_attn_tb.sv --assert; then
    python3 tests/unit/attn/gen_attn.py --tokens 2 --out "$out/selftest/capture/cases" > /dev/null 2>&1
    run selftest_capture "lockstep:" "$out/selftest/capture/b2/kva_attn_tb" +verilator+seed+1 \
      +cases="$out/selftest/capture/cases" +test=mixed +period_ns=0.851
  fi

  if plant bist kva_sram_coef.sv '\.test_enable(test_enable | bist_en)' '.test_enable(test_enable)' \
    && planted_build bist build_attn "$out/selftest/bist/b2" 2 kva_attn_random_tb "$here/kva_attn_random_tb.sv" --no-assert; then
    run selftest_bist "coefficient clk closed in a BIST cycle" "$out/selftest/bist/b2/kva_attn_random_tb" \
      +verilator+seed+1 +cycles=20000
  fi

  # The random bench breaks the value pass's spacing, so on the unchanged RTL the collision watch
  # must stop it.
  if [ -x "$out/random/kva_attn_random_tb" ] \
    || build_attn "$out/random" 2 kva_attn_random_tb "$here/kva_attn_random_tb.sv" --no-assert; then
    run selftest_collision "read and wrote accumulator word" "$out/random/kva_attn_random_tb" \
      +verilator+seed+1 +cycles=1000000 +no_collisions
  else
    echo "MISS self-test collision: build failed (see $out/random/build.log)"
    status=1
  fi

  if plant write kva_sram_acc.sv '\.enable(write_enable)' '.enable(read_enable)' \
    && planted_build write build_attn "$out/selftest/write/b2" 2 kva_attn_tb tests/unit/attn/kva_attn_tb.sv --assert; then
    python3 tests/unit/attn/gen_attn.py --tokens 2 --out "$out/selftest/write/cases" > /dev/null 2>&1
    run selftest_write "lockstep:" "$out/selftest/write/b2/kva_attn_tb" +verilator+seed+1 \
      +cases="$out/selftest/write/cases" +test=mixed +period_ns=0.851
  fi

  if plant basis kva_sram_basis.sv '\.test_enable(test_enable | bist_en)' '.test_enable(test_enable)' \
    && planted_build basis build_engine "$out/selftest/basis/engine"; then
    run selftest_basis "lockstep:" "$out/selftest/basis/engine/kva_tb" +verilator+seed+1 +test=bist \
      +no_collisions +period_ns=0.851
  fi

  if plant word kva_sram_word.sv '\.enable(enable)' '.enable(write_enable)' \
    && planted_build word build_engine "$out/selftest/word/engine"; then
    run selftest_word "lockstep:" "$out/selftest/word/engine/kva_tb" +verilator+seed+1 +test=workload \
      +no_collisions +period_ns=0.851
  fi
  exit $status
fi

for level in $levels; do
  case $level in
    attn)
      for tokens in $tokens_list; do
        dir=$out/attn_b$tokens
        if build_attn "$dir" "$tokens" kva_attn_tb tests/unit/attn/kva_attn_tb.sv --assert; then
          attn_runs "$dir" "$tokens"
        else
          echo "MISS build B=$tokens (see $dir/build.log)"
          status=1
        fi
      done
      ;;
    random)
      dir=$out/random
      if build_attn "$dir" 2 kva_attn_random_tb "$here/kva_attn_random_tb.sv" --no-assert; then
        run random pass "$dir/kva_attn_random_tb" +verilator+seed+1 +cycles=1000000
        run random pass "$dir/kva_attn_random_tb" +verilator+seed+2 +cycles=1000000
      else
        echo "MISS build random (see $dir/build.log)"
        status=1
      fi
      ;;
    engine)
      dir=$out/engine
      if build_engine "$dir"; then
        python3 -c "import json; print('\\n'.join(json.load(open('designs/kva_engine.json'))['bench']['plusargs']))" \
          > "$dir/entries"
        while read -r entry; do
          # shellcheck disable=SC2086
          run engine pass "$dir/kva_tb" +verilator+seed+1 $entry +no_collisions +period_ns=0.851
        done < "$dir/entries"
      else
        echo "MISS build engine (see $dir/build.log)"
        status=1
      fi
      ;;
    *)
      echo "MISS unknown level $level"
      status=1
      ;;
  esac
done

exit $status
