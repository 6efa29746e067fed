#!/bin/bash
# Generator of run 040's top-level table (runs/040-decoder-timing.rst): builds top_bench.sv with
# kva_engine and the macro models in Verilator and, for each scenario, runs it once without a
# request to find the marked beat's handshake edge M, then with the ring write timed so that its
# request reaches the main domain at edge A >= M + 46, while the command stream is delayed by 0
# to 62 cycles. The offset k = A - (M + delay) counts edges from the marked beat's handshake as
# the interface chapter (Registers) counts the crossing. It prints, for each scenario, the
# offsets at which the request was refused, and the decoder's illegal events of the run without
# a request. A run without a result, a controller that leaves IDLE at another edge than A, a
# refused request after the edge before the marked handshake that moved it, or an outcome other
# than started or refused stops the sweep with exit 1.
#
#   runs/040-decoder-timing/sweep_top.sh [OUT]     OUT is build/040-decoder-timing unless given
set -eu
cd "$(dirname "$0")/../.."
out=${1:-build/040-decoder-timing}/top
mkdir -p "$out"
mapfile -t files < <(python3 - <<'EOF'
import json, re
design = json.load(open("designs/kva_engine.json"))
models = re.findall(r'^model\s*=\s*\[(.*?)\]', open("signoff/kva_engine.toml").read(), re.M)
print("\n".join([p for group in models for p in re.findall(r'"([^"]+)"', group)] + design["files"]))
EOF
)
[ ${#files[@]} -gt 1 ] || { echo "sweep: no design files" >&2; exit 1; }
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module decoder_timing_top_bench -Mdir "$out/obj" -o bench -v "$cells" "${files[@]}" \
  runs/040-decoder-timing/top_bench.sv > "$out/build.log" 2>&1 \
  && make -s -C "$out/obj" -f Vdecoder_timing_top_bench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 \
  >> "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
bench=$out/obj/bench

result() {
  local line
  line=$("$bench" "$@" | grep '^RESULT') || { echo "sweep: no result for $*" >&2; exit 1; }
  echo "$line"
}
export -f result
export bench

for scenario in a_unknown b_cut_header_512 c_cut_header_100_300 d_run_bad_last e_cut_beat0_512 \
                f_run_bad_last_behind; do
  mark=$(result +scenario=$scenario | awk '{print $6}')
  [ "$mark" -gt 0 ] || { echo "sweep: $scenario has no marked handshake" >&2; exit 1; }
  "$bench" +scenario=$scenario | grep '^EVENTS'
  seq 0 62 | xargs -P 4 -I{} bash -c "result +scenario=$scenario +delay={} +arrive=$((mark + 46))" \
    > "$out/$scenario.txt" || { echo "sweep: $scenario failed" >&2; exit 1; }
  refused=()
  while read -r _ _ _ delay _ seen _ arrive _ settle _ outcome _; do
    offset=$((arrive - mark - delay))
    [ "$settle" = "$arrive" ] || { echo "sweep: $scenario delay $delay left IDLE at $settle, not $arrive" >&2; exit 1; }
    case "$outcome" in
      1) ;;
      2) [ "$seen" = "$((mark + delay))" ] || [ "$offset" -lt -1 ] || { echo "sweep: $scenario delay $delay moved the handshake" >&2; exit 1; }
         refused+=("$offset") ;;
      *) echo "sweep: $scenario delay $delay gave no answer" >&2; exit 1 ;;
    esac
    echo "$offset $outcome"
  done < <(sort -k4,4n "$out/$scenario.txt") > "$out/$scenario.offsets"
  [ "$(wc -l < "$out/$scenario.offsets")" = 63 ] || { echo "sweep: $scenario lacks runs" >&2; exit 1; }
  mapfile -t sorted < <(printf '%s\n' "${refused[@]}" | sort -n)
  echo "$scenario handshake edge $mark refused at offsets: ${sorted[*]:-none}"
done
"$bench" +scenario=g_two_runs_then_unknown | grep '^EVENTS'
