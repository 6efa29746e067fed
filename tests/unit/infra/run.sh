#!/bin/sh
# Builds and runs the infrastructure unit benches with Verilator; exits 1 on any miss.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/infra/unit
stdcells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"
cd "$root" || exit 1
status=0

build() {
  name=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module "$name" --Mdir "$build/$name" -o "$name" "$@" \
    > "$build/$name.build.log" 2>&1 || { echo "FAIL build $name (see $build/$name.build.log)"; return 1; }
}

# run NAME EXPECT PLUSARGS: EXPECT is pass, or fail for a run that must catch a planted fault
run() {
  name=$1
  expect=$2
  shift 2
  log=$build/$name.$(echo "$*" | tr -c 'a-zA-Z0-9\n' '_').log
  "$build/$name/$name" "$@" > "$log" 2>&1
  code=$?
  if [ "$expect" = pass ] && [ $code -eq 0 ] && grep -q ": PASS" "$log"; then
    echo "pass $name $*"
  elif [ "$expect" = fail ] && [ $code -ne 0 ] && grep -q "FAIL" "$log"; then
    echo "pass $name $* (fails as it must)"
  else
    echo "MISS $name $* (exit $code, see $log)"
    status=1
  fi
}

build kva_ring_node_tb rtl/kva_pkg.sv rtl/kva_reset_sync.sv rtl/kva_ring_node.sv \
  tests/unit/infra/kva_ring_node_tb.sv && run kva_ring_node_tb pass || status=1

build kva_ring_cdc_tb rtl/kva_sync.sv rtl/kva_reset_sync.sv rtl/kva_cdc_handshake.sv rtl/kva_ring_cdc.sv \
  tests/unit/infra/kva_ring_cdc_tb.sv && run kva_ring_cdc_tb pass +verilator+seed+1 && run kva_ring_cdc_tb pass +verilator+seed+2 || status=1

build kva_bist_ctrl_tb models/*.sv rtl/kva_clock_gate.sv rtl/kva_sram_coef.sv rtl/kva_sram_code.sv rtl/kva_sram_acc.sv \
  rtl/kva_collar_mux.sv rtl/kva_sram_basis.sv rtl/kva_sram_word.sv rtl/kva_bist_ctrl.sv tests/unit/infra/kva_bist_ctrl_tb.sv -v "$stdcells" && {
  run kva_bist_ctrl_tb pass
  run kva_bist_ctrl_tb pass +sram_fault=u_code.u_macro +expect_fail=1
  run kva_bist_ctrl_tb pass +sram_fault=u_acc.u_macro2 +expect_fail=7
  run kva_bist_ctrl_tb pass +sram_fault=u_basis +expect_fail=32
  run kva_bist_ctrl_tb pass +sram_init_nan
  # a planted fault that the run does not expect must fail it
  run kva_bist_ctrl_tb fail +sram_fault=u_coef
} || status=1

exit $status
