#!/bin/bash
# Generator of run 039's table (runs/039-bist-idle.rst): builds bench.sv with the decoder and the
# BIST controller in Verilator and, for each scenario, sweeps the edge at which the BIST request
# reaches the main domain from 12 edges before the marked beat's handshake to 45 after it. It
# prints, for each scenario, the offsets at which the request was refused. A run whose outcome
# is missing, or whose marked handshake moved for a refused request, stops the sweep with exit 1.
#
#   runs/039-bist-idle/sweep.sh [OUT]     OUT is build/039-bist-idle unless given
set -eu
cd "$(dirname "$0")/../.."
out=${1:-build/039-bist-idle}
mkdir -p "$out"
verilator --binary -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module bist_idle_bench \
  -Mdir "$out/obj" -o bench rtl/kva_pkg.sv rtl/kva_cmd.sv rtl/kva_bist_ctrl.sv \
  runs/039-bist-idle/bench.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
bench=$out/obj/bench
result() {
  local line
  line=$("$bench" "$@" | grep '^RESULT') || { echo "sweep: no result for $*" >&2; exit 1; }
  echo "$line"
}
for scenario in unknown cut_header_512 cut_header_256 cut_header_8_40 cut_beat0_512 \
                cut_beat1_100_300 run_bad_last_free run_bad_first_free run_bad_last_behind \
                run_legal_free; do
  mark=$(result +scenario=$scenario | awk '{print $6}')
  [ "$mark" -gt 0 ] || { echo "sweep: $scenario has no marked handshake" >&2; exit 1; }
  refused=()
  for offset in $(seq -12 45); do
    read -r _ _ _ _ _ seen _ outcome < <(result +scenario=$scenario +reach=$((mark + offset)))
    case "$outcome" in
      1) ;;
      2) [ "$seen" = "$mark" ] || [ "$offset" -lt -2 ] || { echo "sweep: $scenario offset $offset moved the handshake" >&2; exit 1; }
         refused+=("$offset") ;;
      *) echo "sweep: $scenario offset $offset gave no answer" >&2; exit 1 ;;
    esac
  done
  echo "$scenario handshake edge $mark refused at offsets: ${refused[*]:-none}"
done
