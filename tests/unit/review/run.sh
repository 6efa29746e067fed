#!/bin/sh
# Runs the review benches of the top's memory clock gates and of AXI_ATTR through each reset, and
# exits 1 on any miss. The store bench runs the gated kva_store beside the frozen one; with
# --self-test it also plants faults in copies of the RTL and shows the benches failing on each.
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

# The AXI_ATTR benches read rtl/, and release 1.2's RTL as the bad input of the held attributes:
# the frozen RTL of commit 3e6dbc7 with the patch of eco/1.2.
attr_rtl=rtl
attr_rtl_12=$out/release_12/rtl
rm -rf "$out/release_12"
mkdir -p "$attr_rtl_12"
for file in $(git ls-tree --name-only 3e6dbc7 rtl/); do
  git show "3e6dbc7:$file" > "$out/release_12/$file" || { echo "MISS no copy of $file at 3e6dbc7"; exit 1; }
done
patch --quiet --no-backup-if-mismatch -d "$out/release_12" -p1 < eco/1.2/kva_engine.rtl.patch \
  || { echo "MISS eco/1.2/kva_engine.rtl.patch does not apply to the RTL of 3e6dbc7"; exit 1; }

# attr_sources RTL_DIR: the ring node, the crossing and the walker from RTL_DIR. The attributes
# reach the ports either through the walker's attribute ports (1.3) or by assignments from the
# main copy (1.2), whichever kva_engine.sv has; with neither or both the build is made to fail.
attr_sources() {
  ports=$out/ports/$(echo "$1" | tr '/' '_')
  mkdir -p "$ports"
  grep -E '^ *assign axi_(arcache|arprot) = ' "$1/kva_engine.sv" > "$ports/kva_engine_ports.svh"
  sed -n '/^ *kva_walker u_walker (/,/^ *);/p' "$1/kva_engine.sv" \
    | grep -E '^ *\.(attr|axi_arcache|axi_arprot)\(' > "$ports/kva_walker_ports.svh"
  assigned=$(wc -l < "$ports/kva_engine_ports.svh")
  walker=$(grep -c -E '\.axi_(arcache|arprot)\(' "$ports/kva_walker_ports.svh")
  if [ "$assigned" -ne 0 ] && [ "$walker" -ne 0 ] || [ $((assigned + walker)) -ne 2 ]; then
    echo "no single source of the port lines in $1/kva_engine.sv ($assigned assignments, $walker walker ports)" >&2
    echo '`error "no single source of the attribute ports"' > "$ports/kva_engine_ports.svh"
  fi
  echo "+incdir+$ports" "$1/kva_pkg.sv" "$1/kva_sync.sv" "$1/kva_reset_sync.sv" "$1/kva_cdc_handshake.sv" "$1/kva_ring_node.sv" \
    "$1/kva_ring_cdc.sv" "$1/kva_walker.sv" "$here/kva_attr_review_tb.sv"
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
    source=${5:-rtl}
    dir=$out/selftest/$name
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp "$source"/*.sv "$dir/rtl/"
    sed -i "s/$from/$to/" "$dir/rtl/$file"
    if cmp -s "$source/$file" "$dir/rtl/$file"; then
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

  # AXI_ATTR faults: bit 5 of the ring register following writes, the main copy resetting to
  # 0x03 as in 1.1, the main copy kept through the end resets, reads allowed before the main
  # side has taken AXI_ATTR after rst_n, and ARCACHE driven by the main copy as in 1.2.
  if plant bit5 kva_ring_node.sv 'write_value\[6:0\] | AXI_ATTR_NONSECURE;' 'write_value[6:0];' "$attr_rtl" \
    && build "$out/selftest/bit5/attr" kva_attr_review_tb $(attr_sources "$out/selftest/bit5/rtl"); then
    run selftest_bit5 "ring reads 02 as\|ARPROT.1. is 0" "$out/selftest/bit5/attr/kva_attr_review_tb" +verilator+seed+1
  fi
  if plant main03 kva_ring_cdc.sv "AXI_ATTR_RESET = 7'h23" "AXI_ATTR_RESET = 7'h03" "$attr_rtl" \
    && build "$out/selftest/main03/attr" kva_attr_review_tb $(attr_sources "$out/selftest/main03/rtl"); then
    run selftest_main03 "main copy 03\|ARPROT.1. is 0" "$out/selftest/main03/attr/kva_attr_review_tb" +verilator+seed+1
  fi
  if plant kept kva_ring_cdc.sv 'axi_attr <= AXI_ATTR_RESET;' 'axi_attr <= axi_attr;' "$attr_rtl" \
    && build "$out/selftest/kept/attr" kva_attr_review_tb $(attr_sources "$out/selftest/kept/rtl"); then
    run selftest_kept "main copy\|ARPROT.1. is 0" "$out/selftest/kept/attr/kva_attr_review_tb" +verilator+seed+1
  fi
  if plant early kva_ring_cdc.sv 'axi_attr_valid <= 1.b0;' "axi_attr_valid <= 1'b1;" "$attr_rtl" \
    && build "$out/selftest/early/attr" kva_attr_review_tb $(attr_sources "$out/selftest/early/rtl"); then
    run selftest_early "first read after rst_n" "$out/selftest/early/attr/kva_attr_review_tb" +verilator+seed+1
  fi
  if plant direct kva_walker.sv 'assign axi_arcache = read_attr\[3:0\];' 'assign axi_arcache = attr[3:0];' "$attr_rtl" \
    && build "$out/selftest/direct/attr" kva_attr_review_tb $(attr_sources "$out/selftest/direct/rtl"); then
    run selftest_direct "the read's or the last read's attributes" "$out/selftest/direct/attr/kva_attr_review_tb" +verilator+seed+1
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

# AXI_ATTR through each reset alone, and with +hold the attributes of a read that waits for ARREADY.
# In 1.2 the main copy drives the ports, so they move under a waiting read (design review N1).
if build "$out/attr" kva_attr_review_tb $(attr_sources "$attr_rtl"); then
  run attr pass "$out/attr/kva_attr_review_tb" +verilator+seed+1
  run attr pass "$out/attr/kva_attr_review_tb" +verilator+seed+2
  run attr pass "$out/attr/kva_attr_review_tb" +verilator+seed+3
  run attr_hold pass "$out/attr/kva_attr_review_tb" +verilator+seed+1 +hold
fi
if build "$out/attr_12" kva_attr_review_tb $(attr_sources "$attr_rtl_12"); then
  run attr_hold_12 "review: 34 held-read changes while ARVALID waited for ARREADY" "$out/attr_12/kva_attr_review_tb" \
    +verilator+seed+1 +hold
fi

# Read attributes of release 1.3 at every clk edge: a write crossing a cycle either side of the
# handshake, each reset alone while a read waits, back-to-back reads and the first read after
# each reset. With ATTR_FROM_MAIN_COPY the ports are wired as in 1.2, which must fail each group.
read_attr_sources() {
  echo "$1/kva_pkg.sv" "$1/kva_sync.sv" "$1/kva_reset_sync.sv" "$1/kva_cdc_handshake.sv" "$1/kva_ring_node.sv" \
    "$1/kva_ring_cdc.sv" "$1/kva_walker.sv" "$here/kva_read_attr_review_tb.sv"
}
if build "$out/read_attr" kva_read_attr_review_tb $(read_attr_sources "$attr_rtl"); then
  run read_attr pass "$out/read_attr/kva_read_attr_review_tb" +verilator+seed+1
  run read_attr pass "$out/read_attr/kva_read_attr_review_tb" +verilator+seed+2
  run read_attr pass "$out/read_attr/kva_read_attr_review_tb" +verilator+seed+3
fi
if build "$out/read_attr_12" kva_read_attr_review_tb +define+ATTR_FROM_MAIN_COPY $(read_attr_sources "$attr_rtl_12"); then
  run read_attr_12 "completed with" "$out/read_attr_12/kva_read_attr_review_tb" +verilator+seed+1 +only=write
  run read_attr_12 "a read waiting with" "$out/read_attr_12/kva_read_attr_review_tb" +verilator+seed+1 +only=ring
  run read_attr_12 "before the first read" "$out/read_attr_12/kva_read_attr_review_tb" +verilator+seed+1 +only=main
  run read_attr_12 "not the old value" "$out/read_attr_12/kva_read_attr_review_tb" +verilator+seed+1 +only=stream
fi

exit $status
