#!/usr/bin/env bash
# Builds and runs the unit testbenches of the register bank and the clock-domain crossings.
# CELL_MODEL names a behavioural Verilog model of the kit's clock gate cell.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/fabric/unit}
cell_model=${CELL_MODEL:-$root/tests/unit/cell_models.sv}
rtl=${RTL:-$root/rtl}
status=0

build_bench() {
  local top=$1
  shift
  rm -rf "$out/$top"
  mkdir -p "$out/$top"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL \
      --top-module "$top" -Mdir "$out/$top/obj" "$@" "$root/tests/unit/$top.sv" > "$out/$top/build.log" 2>&1; then
    tail -n 20 "$out/$top/build.log"
  fi
}

run_bench() {
  local top=$1
  local name=$2
  shift 2
  if [ -x "$out/$top/obj/V$top" ] && "$out/$top/obj/V$top" "$@" > "$out/$top/$name.log" 2>&1 \
      && grep -q '^1 passed, 0 failed' "$out/$top/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name"
    status=1
  fi
  grep -v -e '^- ' -e '^1 passed' "$out/$top/$name.log" 2>/dev/null | tail -n 12 || true
}

build_bench tb_bch_regs "$rtl/bch_pkg.sv" "$cell_model" "$rtl/bch_clock_gate.sv" "$rtl/bch_sync.sv" \
  "$rtl/bch_reset_mux.sv" "$rtl/bch_reset_sync.sv" "$rtl/bch_regs.sv"
run_bench tb_bch_regs regs

build_bench tb_bch_cdc "$cell_model" "$rtl/bch_sync.sv" "$rtl/bch_reset_mux.sv" "$rtl/bch_reset_sync.sv" "$rtl/bch_cdc_config.sv" "$rtl/bch_cdc_event.sv"

# nominal periods, drifting and jittered periods, the slowest fabric clock and a fast one
run_bench tb_bch_cdc cdc_nominal +clk_half=4166 +hclk_half=8333
run_bench tb_bch_cdc cdc_drift +clk_half=4166 +hclk_half=8347 +jitter=1
run_bench tb_bch_cdc cdc_slow_fabric +clk_half=4166 +hclk_half=33332 +jitter=1 +rounds=10
run_bench tb_bch_cdc cdc_fast_fabric +clk_half=4166 +hclk_half=3001 +jitter=1

exit $status
