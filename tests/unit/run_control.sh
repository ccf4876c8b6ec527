#!/usr/bin/env bash
# Builds and runs the testbenches of the syndrome unit and of the whole decoder in Verilator.
# CELL_MODEL names a behavioural Verilog model of the kit's clock gate cell.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/ctrl/unit}
cell_model=${CELL_MODEL:-$root/tests/unit/cell_models.sv}
rtl=${RTL:-$root/rtl}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL"
status=0

mkdir -p "$out"
cd "$out"

# syndrome unit against the model, four random streams
verilator $flags --top-module tb_syndrome -Mdir obj_syndrome \
  "$rtl/bch_pkg.sv" "$rtl/bch_clock_gate.sv" "$cell_model" "$rtl/bch_syndrome.sv" \
  "$root/tests/unit/tb_syndrome.sv" > syndrome_build.log 2>&1 || tail -n 20 syndrome_build.log
for seed in 1 2 3 4; do
  python3 "$root/tests/unit/gen_syndrome.py" . $seed > /dev/null
  if ./obj_syndrome/Vtb_syndrome > syndrome_$seed.log 2>&1 && grep -q '^PASS' syndrome_$seed.log; then
    echo "PASS syndrome seed $seed"
  else
    echo "FAIL syndrome seed $seed"
    status=1
  fi
done

# decoder: one clean and one corrected sector, then random mixes under back-pressure
sources=$(ls "$rtl"/*.sv | grep -v bch_pkg.sv)
verilator $flags -O1 --top-module tb_decoder -Mdir obj_decoder "$rtl/bch_pkg.sv" $sources \
  "$cell_model" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tests/unit/tb_decoder.sv" > decoder_build.log 2>&1 || tail -n 20 decoder_build.log

run_decoder() {
  local name=$1
  shift
  if ./obj_decoder/Vtb_decoder "$@" > decoder_$name.log 2>&1 && grep -q '^PASS' decoder_$name.log; then
    echo "PASS decoder $name"
  else
    echo "FAIL decoder $name"
    status=1
  fi
  grep -e '^channel' -e '^sectors' decoder_$name.log | tail -n 6 || true
}

python3 "$root/tests/unit/gen_decoder.py" . smoke > /dev/null
run_decoder smoke
for seed in 1 2 3; do
  python3 "$root/tests/unit/gen_decoder.py" . random $seed > /dev/null
  run_decoder random_$seed +ready=60 +gap=20
done
python3 "$root/tests/unit/gen_decoder.py" . random 4 > /dev/null
run_decoder full_rate +ready=100 +gap=0

exit $status
