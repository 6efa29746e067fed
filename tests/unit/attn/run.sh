#!/bin/sh
# Partition bench for B = 2, 3 and 4 and the formal checks of the softmax and value unit; exits 1
# on any miss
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
  verilator --binary --timing -j ${ATTN_JOBS:-4} -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --assert --timescale 1ns/1ps \
    --x-initial unique --x-assign unique --top-module kva_attn_tb --Mdir "$build/b$tokens/obj" -o ../kva_attn_tb \
    "$build/b$tokens/kva_pkg.sv" $rtl models/fakeram7_64x256.sv models/fakeram7_256x34.sv \
    models/fakeregfile_32x46.sv -v "$stdcells" "$here/kva_attn_tb.sv" \
    > "$build/b$tokens/build.log" 2>&1 || { echo "MISS build B=$tokens (see $build/b$tokens/build.log)"; status=1; continue; }
  python3 "$here/gen_attn.py" --tokens $tokens --out "$build/cases/b$tokens" || { echo "MISS cases B=$tokens"; status=1; continue; }

  run $tokens pass +test=workload +hold_idle
  for name in mixed long tiny flush; do
    run $tokens pass +test=$name
  done
  run $tokens pass +test=mixed +stalls +readout_delay=300
  run $tokens pass +test=tiny +stalls +seed=4
  run $tokens pass +test=spread +stalls +seed=3
  run $tokens pass +test=spread +bist
  run $tokens pass +test=bist +sram_fault=u_memory +fail_bits=1f
  run $tokens pass +test=bist +sram_fault=u_accumulator +fail_bits=e0
  run $tokens pass +test=mixed +reset_at=430

  # bad inputs: an expected word with one bit flipped, a case folder that is missing, and a
  # stuck bit in the accumulators that the expected fail bits leave out
  run $tokens "step 0 word 4" +test=mixed +planted_fault
  run $tokens "config.hex holds no step count" +test=absent
  run $tokens "BIST fail bits" +test=bist +sram_fault=u_value +fail_bits=1e
done

# The softmax's page-last register may load in every cycle, since the value unit reads it only
# at batch_push: a proof on the softmax and its copy so changed, a cover that such a batch is
# pushed, and the stronger claim of equal flags in every cycle, which must fail.
formal=$build/page_last
rm -rf "$formal"
mkdir -p "$formal/patched/rtl"
for file in kva_pkg kva_attn_softmax kva_exp kva_fp32_add kva_fp32_mul kva_fp_horner_step; do
  cp "rtl/$file.sv" "$formal/"
done
cp rtl/kva_attn_softmax.sv "$formal/patched/rtl/"
cp "$here/page_last_check.sv" "$here/page_last.sby" "$formal/"
if patch -s -p1 -d "$formal/patched" < tests/cases/attn_mutants/page_last_enable.patch; then
  sed 's/^module kva_attn_softmax #(/module kva_attn_softmax_copy #(/' "$formal/patched/rtl/kva_attn_softmax.sv" \
    > "$formal/kva_attn_softmax_copy.sv"
  for task in proof reach every_cycle; do
    (cd "$formal" && timeout 600 sby -f page_last.sby $task > $task.log 2>&1)
    code=$?
    if [ $task = every_cycle ] && [ $code -eq 2 ] && grep -q "DONE (FAIL" "$formal/$task.log"; then
      echo "pass page_last $task (fails as it must)"
    elif [ $task != every_cycle ] && [ $code -eq 0 ] && grep -q "DONE (PASS" "$formal/$task.log"; then
      echo "pass page_last $task"
    else
      echo "MISS page_last $task (see $formal/$task.log)"
      status=1
    fi
  done
else
  echo "MISS page_last: tests/cases/attn_mutants/page_last_enable.patch does not apply"
  status=1
fi

# A value slot's row count may reset to 1, since a header clears it before any logic reads it:
# a proof on the value unit and its copy so changed, a cover that a slot is released after its
# header and rows and that rows arrive before any header, and the output comparison alone against
# a copy whose slots also start loaded, which must fail. yosys reads no concurrent assertion with
# $past, so the unit's three input checks, which drive no logic, are left out of every copy.
formal=$build/value_slot_rows
rm -rf "$formal"
mkdir -p "$formal/patched/rtl"
for file in kva_pkg kva_attn_delay kva_clock_gate kva_fp4_decode kva_fp32_mul kva_fp32_add kva_sram_code kva_sram_acc; do
  cp "rtl/$file.sv" "$formal/"
done
sed '/^  assert property/d' rtl/kva_attn_value.sv > "$formal/kva_attn_value.sv"
cp rtl/kva_attn_value.sv "$formal/patched/rtl/"
cp "$here/value_slot_rows_check.sv" "$here/value_slot_rows.sby" "$formal/"
if patch -s -p1 -d "$formal/patched" < tests/cases/attn_mutants/value_slot_rows_reset.patch; then
  sed -e 's/^module kva_attn_value #(/module kva_attn_value_copy #(/' -e '/^  assert property/d' \
    "$formal/patched/rtl/kva_attn_value.sv" > "$formal/kva_attn_value_copy.sv"
  # without a reset line to change there is no loaded copy, and its task misses at once
  sed "0,/slot_loaded\[s\] <= 1'b0;/s//slot_loaded[s] <= 1'b1;/" "$formal/kva_attn_value_copy.sv" \
    > "$formal/kva_attn_value_loaded.sv"
  cmp -s "$formal/kva_attn_value_copy.sv" "$formal/kva_attn_value_loaded.sv" && rm "$formal/kva_attn_value_loaded.sv"
  for task in proof reach loaded_copy; do
    (cd "$formal" && timeout 600 sby -f value_slot_rows.sby $task > $task.log 2>&1)
    code=$?
    if [ $task = loaded_copy ] && [ $code -eq 2 ] && grep -q "DONE (FAIL" "$formal/$task.log"; then
      echo "pass value_slot_rows $task (fails as it must)"
    elif [ $task != loaded_copy ] && [ $code -eq 0 ] && grep -q "DONE (PASS" "$formal/$task.log"; then
      echo "pass value_slot_rows $task"
    else
      echo "MISS value_slot_rows $task (see $formal/$task.log)"
      status=1
    fi
  done
else
  echo "MISS value_slot_rows: tests/cases/attn_mutants/value_slot_rows_reset.patch does not apply"
  status=1
fi

exit $status
