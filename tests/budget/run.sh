#!/bin/bash
# Worst-case set interval at six to eight lanes

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/budget

fail() {
  echo "FAIL: $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl_files[@]}" -gt 0 ] || fail "design.json lists no RTL"
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Build and run the worst-case test at each lane count
for lanes in 6 7 8; do
  dir=$build/L$lanes
  mkdir -p "$dir/src"
  python3 tests/budget/make_bench.py tb/ugs_tb.sv "$dir/src/ugs_tb.sv" || fail "the bench generator failed"
  echo "budget: building the bench at LANES=$lanes (log in $dir/build.log)"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    -Wno-ZERODLY -j 4 -CFLAGS -O1 --top-module ugs_tb -o bench -GLANES="$lanes" --Mdir "$dir/obj" -Irtl -Itb/models \
    "${rtl_files[@]}" tb/models/*.sv tb/ugs_tb_model.sv "$dir/src/ugs_tb.sv" > "$dir/build.log" 2>&1 \
    || fail "the bench does not build at LANES=$lanes (see $dir/build.log)"
  echo "budget: running the worst-case test at LANES=$lanes"
  timeout 300 "$dir/obj/bench" +verilator+seed+1 +test=worst +period_ns="$period_ns" > "$dir/worst.log" 2>&1 \
    || fail "the run at LANES=$lanes failed (see $dir/worst.log)"
  [ "$(grep '^BENCH ' "$dir/worst.log" | tail -1)" = "BENCH PASS" ] || fail "no BENCH PASS at LANES=$lanes"
  worst=$(awk '$1 == "WORST" && $2 == "interval" {if ($NF > max) max = $NF} END {print max + 0}' "$dir/worst.log")
  [ "$worst" -gt 0 ] || fail "no interval measured at LANES=$lanes"
  grep '^WORST kind' "$dir/worst.log" | sed "s/^/  LANES=$lanes /"
  echo "  LANES=$lanes worst interval $worst cycles, target $((17500 * 8 / lanes))"
done
echo "PASS: worst-case intervals measured at LANES 6, 7 and 8"
