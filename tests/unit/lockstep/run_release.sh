#!/bin/sh
# Runs release 1.3's RTL in lockstep with release 1.2's under every run of the top-level bench, and
# exits 1 on any miss. With --self-test it plants faults in copies of the 1.3 RTL and shows a run
# failing on each. Both releases' sources come from make eco-sources.
#
#   LOCKSTEP_OUT=DIR     build and log in DIR instead of build/lockstep-release
#   LOCKSTEP_JOBS=N      compile with N jobs (default 4)
#   ECO_SOURCES=DIR      release 1.3's sources (default build/eco/src)
#   ECO_SOURCES_12=DIR   release 1.2's sources (default build/eco/1.2/src)
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1
out=${LOCKSTEP_OUT:-build/lockstep-release}
mkdir -p "$out/logs" && out=$(cd "$out" && pwd)
jobs=${LOCKSTEP_JOBS:-4}
here=tests/unit/lockstep
stdcells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
release=${ECO_SOURCES:-build/eco/src}
previous=${ECO_SOURCES_12:-build/eco/1.2/src}
status=0

for dir in "$release" "$previous"; do
  if [ ! -f "$dir/designs/kva_engine.json" ]; then
    echo "MISS no sources in $dir (run make eco-sources)"
    exit 1
  fi
done

# json FILE KEY: the design description's files, bench files or bench plusargs
json() {
  python3 - "$1" "$2" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
items = {"files": design["files"], "bench": design["bench"]["files"], "plusargs": design["bench"]["plusargs"]}[sys.argv[2]]
print("\n".join(items))
EOF
}

# The bench is the one that 1.3's description names. Until eco/1.3 holds a bench patch it is 1.2's
# bench, which expects ID 0x4B564102, so 1.2 then drives the bench and 1.3 runs beside it.
bench=$(json "$release/designs/kva_engine.json" bench | tr '\n' ' ')
if diff -r -q "$previous/tb" "$release/tb" > /dev/null; then
  if [ -f eco/1.3/kva_engine.bench.patch ]; then
    echo "MISS $release/tb is not patched with eco/1.3/kva_engine.bench.patch (run make eco-sources)"
    exit 1
  fi
  bench_define=+define+BENCH_PREVIOUS
  echo "lockstep: bench of 1.2 (eco/1.3 has no bench patch), driven by 1.2"
else
  bench_define=
  echo "lockstep: bench of 1.3, driven by 1.3"
fi

# Every module and the package of 1.2 get _12 added to their names. Of 1.3 only the top is renamed,
# to kva_engine_13, since the bench instantiates kva_engine, which is the lockstep wrapper.
models=$(python3 -c "import re; text = open('signoff/kva_engine.toml').read(); print(' '.join(p for g in re.findall(r'^model\s*=\s*\[(.*?)\]', text, re.M) for p in re.findall(r'\"([^\"]+)\"', g)))")
previous_files=$(json "$previous/designs/kva_engine.json" files)
release_files=$(json "$release/designs/kva_engine.json" files)
names=$(sed -n -E 's/^(module|package) +([A-Za-z0-9_]+).*/\2/p' $previous_files | sort -u | tr '\n' '|' | sed 's/|$//')
if [ -z "$names" ]; then
  echo "MISS no modules in the 1.2 sources"
  exit 1
fi
mkdir -p "$out/src"
renamed=
for file in $previous_files; do
  copy=$out/src/$(basename "$file" .sv)_12.sv
  sed -E "s/\b($names)\b/\1_12/g" "$file" > "$copy"
  renamed="$renamed $copy"
done

# sources RTL_DIR DIR: 1.3's files taken from RTL_DIR with the top renamed into DIR, then 1.2's
sources() {
  for file in $release_files; do
    if [ ! -f "$1/$(basename "$file")" ]; then
      echo "MISS no $(basename "$file") in $1" >&2
      return 1
    fi
    if [ "$(basename "$file")" = kva_engine.sv ]; then
      sed -E 's/^module kva_engine\b/module kva_engine_13/' "$1/kva_engine.sv" > "$2/kva_engine_13.sv"
      grep -q '^module kva_engine_13\b' "$2/kva_engine_13.sv" || return 1
      echo "$2/kva_engine_13.sv"
    else
      echo "$1/$(basename "$file")"
    fi
  done
  echo "$renamed"
}

# build DIR RTL_DIR: both releases in lockstep under the bench
build() {
  dir=$1
  mkdir -p "$dir"
  files=$(sources "$2" "$dir") || { echo "MISS sources for $dir"; status=1; return 1; }
  # shellcheck disable=SC2086
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
    --x-initial unique --x-assign unique --top-module kva_tb --Mdir "$dir/obj" -o ../kva_tb $bench_define \
    $models $files -v "$stdcells" "$here/kva_engine_release_lockstep.sv" $bench > "$dir/build.log" 2>&1 \
    || { echo "MISS build $dir (see $dir/build.log)"; status=1; return 1; }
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
  start=$(date +%s)
  timeout 1200 "$binary" "$@" < /dev/null > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$expect" = pass ] && judge "$log" $code; then
    echo "pass $name $* in $seconds s ($(grep -m 1 '^- lockstep:' "$log" | sed 's/^- lockstep: //'))"
  elif [ "$expect" != pass ] && ! judge "$log" $code && grep -q "BENCH FAIL.*$expect" "$log"; then
    echo "pass $name $* (fails as it must: $(grep -m 1 "BENCH FAIL.*$expect" "$log"))"
  else
    echo "MISS $name $* (exit $code, see $log)"
    grep -m 3 "BENCH FAIL" "$log"
    status=1
  fi
}

if [ "${1:-}" = "--self-test" ]; then
  # Each fault goes into a copy of 1.3's RTL: the walker's attributes following the main copy
  # between reads, ARCACHE driven by the main copy as in 1.2, revision 4 in ID, and value bursts
  # of 32 beats.
  plant() {
    name=$1
    file=$2
    dir=$out/selftest/$name
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp "$release"/rtl/*.sv "$dir/rtl/"
    if ! python3 - "$dir/rtl/$file" "$3" "$4" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
EOF
    then
      echo "MISS self-test $name: the fault could not be planted in $file"
      status=1
      return 1
    fi
  }

  if plant idle kva_walker.sv '    end else if (issue) begin
      read_attr <= attr;' '    end else if (issue || !axi_arvalid) begin
      read_attr <= attr;' \
    && build "$out/selftest/idle/engine" "$out/selftest/idle/rtl"; then
    run selftest_idle "axi_arprot/axi_arcache 1.3 [0-9a-f]* rule [0-9a-f]* " "$out/selftest/idle/engine/kva_tb" +verilator+seed+1 \
      +test=ring +period_ns=0.851
  fi
  if plant direct kva_walker.sv 'assign axi_arcache = read_attr[3:0];' 'assign axi_arcache = attr[3:0];' \
    && build "$out/selftest/direct/engine" "$out/selftest/direct/rtl"; then
    run selftest_direct "axi_arprot/axi_arcache 1.3 [0-9a-f]* rule [0-9a-f]* " "$out/selftest/direct/engine/kva_tb" +verilator+seed+1 \
      +test=ring +period_ns=0.851
  fi
  if plant revision kva_pkg.sv "32'h4B56_4103" "32'h4B56_4104" \
    && build "$out/selftest/revision/engine" "$out/selftest/revision/rtl"; then
    run selftest_revision "ring_out_data 1.3 4 1.2 2 " "$out/selftest/revision/engine/kva_tb" \
      +verilator+seed+1 +test=ring +period_ns=0.851
  fi
  if plant length kva_walker.sv "8'd33 : 8'd15" "8'd32 : 8'd15" \
    && build "$out/selftest/length/engine" "$out/selftest/length/rtl"; then
    run selftest_length "axi_arlen 1.3" "$out/selftest/length/engine/kva_tb" +verilator+seed+1 +test=ooo +seed=3 \
      +period_ns=0.851
  fi
  exit $status
fi

dir=$out/engine
start=$(date +%s)
if build "$dir" "$release/rtl"; then
  echo "lockstep: built in $(( $(date +%s) - start )) s"
  json "$release/designs/kva_engine.json" plusargs > "$dir/entries"
  while read -r entry; do
    # shellcheck disable=SC2086
    run engine pass "$dir/kva_tb" +verilator+seed+1 $entry +period_ns=0.851
  done < "$dir/entries"
fi

exit $status
