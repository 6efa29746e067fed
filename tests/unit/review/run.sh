#!/bin/sh
# Runs the review benches of the top's memory clock gates and exits 1 on any miss. The store
# bench runs the gated kva_store beside the frozen one; with --self-test it also plants faults in
# copies of the wrappers and shows the bench failing on each.
#
#   REVIEW_OUT=DIR      build and log in DIR instead of build/review
#   REVIEW_CYCLES=N     clock edges of each store run (default 200000)
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1
out=${REVIEW_OUT:-build/review}
mkdir -p "$out/logs" && out=$(cd "$out" && pwd)
cycles=${REVIEW_CYCLES:-200000}
here=tests/unit/review
stdcells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
frozen_commit=5637301
status=0

# frozen store and wrappers, renamed
mkdir -p "$out/frozen"
for module in kva_store kva_sram_basis kva_sram_word; do
  git show "$frozen_commit:rtl/$module.sv" \
    | sed -E 's/\b(kva_store|kva_sram_basis|kva_sram_word)\b/\1_frozen/g' > "$out/frozen/${module}_frozen.sv" \
    || { echo "MISS no frozen copy of $module"; exit 1; }
done

# build DIR TOP SOURCES...
build() {
  dir=$1
  top=$2
  shift 2
  mkdir -p "$dir"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
    --no-assert --x-initial unique --x-assign unique --top-module "$top" --Mdir "$dir/obj" -o "../$top" \
    "$@" -v "$stdcells" > "$dir/build.log" 2>&1 \
    || { echo "MISS build $top (see $dir/build.log)"; status=1; return 1; }
}

# run NAME EXPECT BINARY PLUSARGS: EXPECT is pass, or the text that the failing run must print
run() {
  name=$1
  expect=$2
  binary=$3
  shift 3
  log=$out/logs/$name.$(echo "$*" | tr -c 'a-zA-Z0-9\n' '_').log
  timeout 1200 "$binary" "$@" < /dev/null > "$log" 2>&1
  code=$?
  last=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -n 1)
  if [ "$expect" = pass ] && [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass $name $* ($(grep -m 1 '^- review:' "$log" | sed 's/^- review: //'))"
  elif [ "$expect" != pass ] && [ "$last" != "BENCH PASS" ] && grep -q "BENCH FAIL.*$expect" "$log"; then
    echo "pass $name $* (fails as it must: $(grep -m 1 "BENCH FAIL.*$expect" "$log"))"
  else
    echo "MISS $name $* (exit $code, see $log)"
    grep -m 3 "BENCH FAIL" "$log"
    status=1
  fi
}

# store_sources RTL_DIR: the store from RTL_DIR beside the frozen store
store_sources() {
  echo rtl/kva_pkg.sv "$1/kva_clock_gate.sv" "$1/kva_collar_mux.sv" "$1/kva_sram_basis.sv" "$1/kva_sram_word.sv" \
    "$1/kva_store.sv" "$out/frozen/kva_sram_basis_frozen.sv" "$out/frozen/kva_sram_word_frozen.sv" \
    "$out/frozen/kva_store_frozen.sv" models/fakeram_256x128.sv models/fakeram7_256x32.sv "$here/kva_store_review_tb.sv"
}

if [ "${1:-}" = "--self-test" ]; then
  # Each fault goes into a copy of rtl/: the collar mux with its functional value and BIST term swapped, the word memories'
  # gate closed through BIST, the basis memories' gate closed in shift and test mode, and the word
  # memories' gate opened by the write enable alone.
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
  }

  if plant swap kva_collar_mux.sv 'functional_value) | bist_term' 'bist_term) | functional_value' \
    && build "$out/selftest/swap/mux" kva_collar_mux_review_tb "$out/selftest/swap/rtl/kva_collar_mux.sv" "$here/kva_collar_mux_review_tb.sv"; then
    run selftest_swap_mux "select" "$out/selftest/swap/mux/kva_collar_mux_review_tb"
  fi
  if [ -d "$out/selftest/swap/rtl" ] && build "$out/selftest/swap/store" kva_store_review_tb $(store_sources "$out/selftest/swap/rtl"); then
    run selftest_swap_store "collar enable mux" "$out/selftest/swap/store/kva_store_review_tb" +verilator+seed+1 +cycles=20000
  fi
  if plant bist kva_sram_word.sv '\.test_enable(test_enable | bist_en)' '.test_enable(test_enable)' \
    && build "$out/selftest/bist/store" kva_store_review_tb $(store_sources "$out/selftest/bist/rtl"); then
    run selftest_bist "not clocked in a BIST" "$out/selftest/bist/store/kva_store_review_tb" +verilator+seed+1 +cycles=50000
  fi
  if plant shift kva_sram_basis.sv '\.test_enable(test_enable | bist_en)' '.test_enable(bist_en)' \
    && build "$out/selftest/shift/store" kva_store_review_tb $(store_sources "$out/selftest/shift/rtl"); then
    run selftest_shift "not clocked in a BIST, shift or test cycle" "$out/selftest/shift/store/kva_store_review_tb" \
      +verilator+seed+1 +cycles=50000
  fi
  if plant write kva_sram_word.sv '\.enable(enable)' '.enable(write_enable)' \
    && build "$out/selftest/write/store" kva_store_review_tb $(store_sources "$out/selftest/write/rtl"); then
    run selftest_write "outputs differ" "$out/selftest/write/store/kva_store_review_tb" +verilator+seed+1 +cycles=50000
  fi
  exit $status
fi

if build "$out/mux" kva_collar_mux_review_tb rtl/kva_collar_mux.sv "$here/kva_collar_mux_review_tb.sv"; then
  run collar_mux pass "$out/mux/kva_collar_mux_review_tb"
fi
if build "$out/store" kva_store_review_tb $(store_sources rtl); then
  run store pass "$out/store/kva_store_review_tb" +verilator+seed+1 +cycles="$cycles"
  run store pass "$out/store/kva_store_review_tb" +verilator+seed+2 +cycles="$cycles"
  run store pass "$out/store/kva_store_review_tb" +verilator+seed+3 +cycles="$cycles"
fi

exit $status
