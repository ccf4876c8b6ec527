#!/bin/sh
# Builds and runs the unit testbenches of the solver and the Chien array in Verilator.
# Usage: tests/unit/run_units.sh [P ...]   (default: 4 5 16)
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/math/unit
mkdir -p "$out"
gate="$root/rtl/bch_clock_gate.sv ${CELL_MODEL:-$root/tests/unit/cell_models.sv}"
common="$root/rtl/bch_gf_mul.sv $root/rtl/bch_gf_mul_const.sv $root/rtl/bch_gf_square.sv $gate"
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT"
status=0

python3 "$root/tests/unit/solver_vectors.py" "$out/solver.txt"
verilator $flags --top-module bch_solver_tb -Mdir "$out/solver" -o sim \
  "$root/rtl/bch_pkg.sv" $common "$root/rtl/bch_solver.sv" "$root/tests/unit/bch_solver_tb.sv" > "$out/solver.log" 2>&1
"$out/solver/sim" +vectors="$out/solver.txt" | tee "$out/solver.run" | grep -E 'PASS|FAIL' || status=1
grep -q '^PASS' "$out/solver.run" || status=1

for p in ${*:-4 5 16}; do
  mkdir -p "$out/p$p"
  sed "s/localparam int CHIEN_PAR = [0-9]*;/localparam int CHIEN_PAR = $p;/" "$root/rtl/bch_pkg.sv" > "$out/p$p/bch_pkg.sv"
  python3 "$root/tests/unit/chien_vectors.py" "$p" "$out/p$p/chien.txt" > /dev/null
  verilator $flags --top-module bch_chien_tb -Mdir "$out/p$p/obj" -o sim \
    "$out/p$p/bch_pkg.sv" $common "$root/rtl/bch_chien.sv" "$root/tests/unit/bch_chien_tb.sv" > "$out/p$p/build.log" 2>&1
  "$out/p$p/obj/sim" +vectors="$out/p$p/chien.txt" | tee "$out/p$p/run.log" | grep -E 'PASS|FAIL' || status=1
  grep -q '^PASS' "$out/p$p/run.log" || status=1
done
exit $status
