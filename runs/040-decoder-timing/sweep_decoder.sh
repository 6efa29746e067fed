#!/bin/bash
# Generator of run 040's decoder check (runs/040-decoder-timing.rst): builds decoder_bench.sv with
# the command decoder in Verilator and runs seeds 1 to 40 of 2,000 random commands each, then
# seed 1 with the model lengthened by one cycle for a legal RUN, which must show mismatches. It
# prints each seed's line. A seed without a result or with a mismatch, or a faulted model that
# matches, stops the check with exit 1.
#
#   runs/040-decoder-timing/sweep_decoder.sh [OUT]     OUT is build/040-decoder-timing unless given
set -eu
cd "$(dirname "$0")/../.."
out=${1:-build/040-decoder-timing}/decoder
mkdir -p "$out"
verilator --binary -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module decoder_timing_bench \
  -Mdir "$out/obj" -o bench rtl/kva_pkg.sv rtl/kva_cmd.sv runs/040-decoder-timing/decoder_bench.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
bench=$out/obj/bench
seq 1 40 | xargs -P 4 -I{} sh -c "$bench +seed={} | grep '^RESULT' || echo 'RESULT seed {} none'" \
  | sort -k3,3n > "$out/seeds.txt"
cat "$out/seeds.txt"
[ "$(grep -c ' mismatches 0$' "$out/seeds.txt")" = 40 ] || { echo "check: a seed missed or mismatched" >&2; exit 1; }
fault=$("$bench" +seed=1 +model_fault=1 | grep '^RESULT') || { echo "check: no result with the faulted model" >&2; exit 1; }
echo "faulted model: $fault"
case "$fault" in *" mismatches 0") echo "check: the faulted model matched" >&2; exit 1 ;; esac
