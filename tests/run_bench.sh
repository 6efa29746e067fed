#!/bin/bash
# Builds the top-level bench with Verilator and runs its entries, for quick iteration outside sign-off.
#
#   tests/run_bench.sh                 build, then run every entry of the design description
#   tests/run_bench.sh ring bist       build, then only the entries whose test is named
#   tests/run_bench.sh cut_pages       a test that no entry names runs alone, as +test=cut_pages
#   tests/run_bench.sh --tokens 4 ...  the same with PASS_TOKENS = 4 (2 to 4), on cases written for it
#   tests/run_bench.sh --self-test     build, then show the bench failing on bad case files and short resets
#   NO_BUILD=1 tests/run_bench.sh ...  reuse the last build
#   BENCH_OUT=DIR tests/run_bench.sh   build and log in DIR instead of build/bench
#
# Files and plusargs come from KVA_ENGINE_DESIGN (designs/kva_engine.json unless set) and the macro models from the sign-off
# configuration, as the sign-off run takes them. Each run gets +period_ns=0.851 last, and passes
# when its last line is BENCH PASS with no BENCH FAIL, %Error or non-zero exit.
set -u
cd "$(dirname "$0")/.."

# Another B builds from a copy of the package in its own folder, and the model writes every case
# for it there, since the expected results depend on B.
tokens=
if [ "${1:-}" = "--tokens" ]; then
  tokens=${2:-}
  if [[ ! "$tokens" =~ ^[234]$ ]]; then
    echo "run_bench: --tokens takes 2, 3 or 4"
    exit 1
  fi
  shift 2
  if [ "${1:-}" = "--self-test" ]; then
    echo "run_bench: the self-test runs at the built B only"
    exit 1
  fi
fi

out=${BENCH_OUT:-build/bench}${tokens:+/b$tokens}
mkdir -p "$out/logs"

read_json() {
  python3 - "$1" <<'EOF'
import json, os, re, sys
design = json.load(open(os.environ.get("KVA_ENGINE_DESIGN", "designs/kva_engine.json")))
if sys.argv[1] == "files":
    models = re.findall(r'^model\s*=\s*\[(.*?)\]', open("signoff/kva_engine.toml").read(), re.M)
    paths = [p for group in models for p in re.findall(r'"([^"]+)"', group)]
    print("\n".join(paths + design["files"] + design["bench"]["files"]))
else:
    print("\n".join(design["bench"]["plusargs"]))
EOF
}

mapfile -t files < <(read_json files)
mapfile -t entries < <(read_json plusargs)
if [ ${#files[@]} -eq 0 ] || [ ${#entries[@]} -eq 0 ]; then
  echo "run_bench: no files or plusargs in designs/kva_engine.json"
  exit 1
fi

cases=()
if [ -n "$tokens" ]; then
  package=$out/kva_pkg.sv
  sed "s/parameter int PASS_TOKENS = [0-9]*;/parameter int PASS_TOKENS = $tokens;/" rtl/kva_pkg.sv > "$package"
  if ! grep -q "parameter int PASS_TOKENS = $tokens;" "$package"; then
    echo "run_bench: PASS_TOKENS could not be set in a copy of rtl/kva_pkg.sv"
    exit 1
  fi
  for i in "${!files[@]}"; do
    [ "${files[$i]}" = rtl/kva_pkg.sv ] && files[$i]=$package
  done
  if [[ " ${files[*]} " != *" $package "* ]]; then
    echo "run_bench: designs/kva_engine.json does not list rtl/kva_pkg.sv"
    exit 1
  fi
  rm -rf "$out/cases"
  if ! python3 model/gen_cases.py --tokens "$tokens" --out "$out/cases" > "$out/logs/cases.log" 2>&1; then
    tail -n 5 "$out/logs/cases.log"
    echo "run_bench: the cases for B = $tokens could not be written, see $out/logs/cases.log"
    exit 1
  fi
  cases=("+cases=$out/cases")
fi

if [ -z "${NO_BUILD:-}" ]; then
  rm -rf "$out/obj"
  start=$(date +%s)
  # kit cells instantiated in the RTL come from the platform's models, read as a library
  cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  if ! verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module kva_tb \
      --x-initial unique --x-assign unique -Mdir "$out/obj" -o kva_tb -v "$cells" "${files[@]}" \
      > "$out/logs/build.log" 2>&1 \
    || ! make -s -C "$out/obj" -f Vkva_tb.mk -j 8 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/logs/build.log" 2>&1; then
    grep -m 20 "%Error\|error:" "$out/logs/build.log"
    echo "run_bench: build failed, see $out/logs/build.log"
    exit 1
  fi
  echo "run_bench: built in $(( $(date +%s) - start )) s"
fi

# a run passes on its last line alone, with no failure printed and a clean exit
judge() {
  local log=$1 code=$2 last
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$' "$log" | tail -n 1)
  [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"
}

if [ "${1:-}" = "--self-test" ]; then
  bad=$out/selftest
  rm -rf "$bad"
  mkdir -p "$bad"

  # Every root is a whole copy of tests/cases, so the nan_start run reads lengths, ranges and
  # jumps from each and can only fail on the one fault planted there.
  for root in copy result data missing; do
    cp -r tests/cases "$bad/$root"
  done
  if ! diff -r -q tests/cases "$bad/copy" > /dev/null; then
    echo "self-test: the copy of tests/cases differs from it"
    exit 1
  fi

  # one bit of one result, one bit of the first value code of every frame, one file removed
  if ! python3 - "$bad" <<'EOF'
import sys
def flip(path, line, digit, mask):
    lines = open(path).read().split("\n")
    data = [i for i, text in enumerate(lines) if text and not text.startswith("//")]
    text = lines[data[line]]
    lines[data[line]] = text[:digit] + format(int(text[digit], 16) ^ mask, "x") + text[digit + 1:]
    open(path, "w").write("\n".join(lines))
root = sys.argv[1]
flip(root + "/result/lengths/expect.hex", 4, 32, 1)
frames = [text for text in open(root + "/data/lengths/frames.hex") if text.strip() and not text.startswith("//")]
for frame in range(len(frames)):
    flip(root + "/data/lengths/mem.hex", 64 * frame + 16, 95, 1)
EOF
  then
    echo "self-test: the faults could not be planted"
    exit 1
  fi
  rm "$bad/missing/jumps/mem.hex"
  for root in result data missing; do
    if [ "$(diff -r -q tests/cases "$bad/$root" | wc -l)" -ne 1 ]; then
      echo "self-test: the bad $root root does not differ from tests/cases in exactly one file"
      exit 1
    fi
  done

  # root, then the text of its first failure: the mismatch that the fault makes, or the file
  # that is gone
  checks=(
    "copy|"
    "result|BENCH FAIL result: step 0 beat 4:"
    "data|BENCH FAIL result: step 0 beat 0:"
    "missing|$bad/missing/jumps/mem.hex does not hold exactly"
  )
  status=0
  for check in "${checks[@]}"; do
    root=${check%%|*}
    want=${check#*|}
    log="$out/logs/selftest_$root.log"
    timeout 600 "$out/obj/kva_tb" +verilator+seed+1 +test=nan_start +sram_init_nan "+cases=$bad/$root" +period_ns=0.851 \
      > "$log" 2>&1
    code=$?
    first=$(grep -m 1 "BENCH FAIL" "$log")
    if [ -z "$want" ]; then
      if judge "$log" $code; then
        echo "self-test: the unchanged copy passes"
      else
        echo "self-test: the unchanged copy fails, so the bad roots show nothing: ${first:-exit code $code}"
        status=1
      fi
    elif judge "$log" $code; then
      echo "self-test: the run on the bad $root root passed, so the bench misses its fault"
      status=1
    elif [[ "$first" != *"$want"* ]]; then
      echo "self-test: the bad $root root fails, but first on something else: ${first:-exit code $code}"
      status=1
    elif [ "$root" != missing ] && grep -q -e "readmem file not found" -e "holds no" -e "does not hold exactly" "$log"; then
      echo "self-test: the bad $root root fails on its fault, but also misses a case file"
      status=1
    else
      echo "self-test: the bad $root root fails on its fault: $first"
    fi
  done

  # each reset released one edge of its clock early, which only the width check may fail
  for reset in rst_n ring_rst_n; do
    log="$out/logs/selftest_$reset.log"
    timeout 600 "$out/obj/kva_tb" +verilator+seed+1 +test=nan_start +sram_init_nan "+short_reset=$reset" +period_ns=0.851 \
      > "$log" 2>&1
    code=$?
    first=$(grep -m 1 "BENCH FAIL" "$log")
    if judge "$log" $code; then
      echo "self-test: the short $reset pulse passed, so the width check misses it"
      status=1
    elif [[ "$first" != *": $reset released after 3 "* ]] || ! grep -q "^BENCH FAIL nan_start: 1 errors" "$log"; then
      echo "self-test: the short $reset pulse fails, but not on its width alone: ${first:-exit code $code}"
      status=1
    else
      echo "self-test: the short $reset pulse fails on its width: $first"
    fi
  done
  exit $status
fi

# the entries whose test is named, or all, then each named test that no entry has
selected=()
named=()
for entry in "${entries[@]}"; do
  test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$entry")
  named+=("$test")
  if [ $# -eq 0 ] || [[ " $* " == *" $test "* ]]; then
    selected+=("$entry")
  fi
done
for test in "$@"; do
  if [[ " ${named[*]} " != *" $test "* ]]; then
    selected+=("+test=$test")
  fi
done

failed=0
total_ms=0
for entry in "${selected[@]}"; do
  test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$entry")
  log="$out/logs/$test.log"
  read -r -a args <<< "$entry"
  start=$(date +%s%N)
  timeout 600 "$out/obj/kva_tb" +verilator+seed+1 "${args[@]}" "${cases[@]}" +period_ns=0.851 > "$log" 2>&1
  code=$?
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total_ms=$(( total_ms + ms ))
  if judge "$log" $code; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$(( failed + 1 ))
  fi
  printf '%-5s %-12s %7.1f s  %s\n' "$verdict" "$test" "$(bc -l <<< "$ms / 1000")" "$(grep -m 1 'BENCH FAIL' "$log")"
  grep '^FIGURE' "$log" | sed 's/^/      /'
done
printf 'run_bench: %d failed, %.1f s of runs\n' "$failed" "$(bc -l <<< "$total_ms / 1000")"
[ $failed -eq 0 ]
