#!/bin/bash
# UGS testbench at six and seven lanes

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=build/lanes
lane_counts=(6 7)
selftest=0
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) selftest=1 ;;
    --lanes) shift; IFS=, read -r -a lane_counts <<< "${1:-}" ;;
    *) echo "FAIL: unknown option $1 (usage: run.sh [--selftest] [--lanes 6,7])"; exit 2 ;;
  esac
  shift
done
cd "$root"

fail() {
  echo "FAIL: $*"
  exit 1
}

# Check the tools
for tool in verilator python3 timeout sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
version=$(verilator --version | awk '{print $2}')
[ "${version%%.*}" = 5 ] || fail "Verilator 5 needed, found $version"
echo "lanes: Verilator $version"

# Read the bench sources and runs from design.json
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t tests < <(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry.split("=", 1)[1])')
[ "${#rtl_files[@]}" -gt 0 ] && [ "${#tests[@]}" -gt 0 ] || fail "design.json lists no RTL or no bench runs"
for file in "${rtl_files[@]}" "${bench_files[@]}" tests/cases/review.hex tests/cases/gen_cases.py model/ugs_model.py; do
  [ -f "$file" ] || fail "$file not found"
done
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

verilator_flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD
  -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 -CFLAGS -O1 --top-module ugs_tb -o bench)

# Generate the review cases for one lane count
# Only the pass-table cycle word of each case depends on the lane count, so the generator runs with the model's lane
# count fixed and its output sent to the build folder.
generate_cases() {
  local lanes=$1 folder=$2
  mkdir -p "$folder"
  python3 - "$lanes" "$folder" > "$folder/gen_cases.log" 2>&1 <<'EOF' || { cat "$folder/gen_cases.log"; return 1; }
import functools
import sys
sys.path.insert(0, "model")
sys.path.insert(0, "tests/cases")
import gen_cases
import ugs_model
lanes = int(sys.argv[1])
gen_cases.HERE = sys.argv[2]
gen_cases.ugs_model.process_set = functools.partial(ugs_model.process_set, lanes=lanes)
sys.exit(gen_cases.main())
EOF
}

# Build the bench at one lane count into build/lanes/L<lanes>
# The sign-off design check rejects a parameter override in the bench, so only the copy built here passes LANES to
# the ugs instance.
build_bench() {
  local lanes=$1
  local dir=$build/L$lanes
  local stamp
  mkdir -p "$dir/src" "$dir/tests/cases"

  # Copy the bench with LANES passed to the instance
  python3 - tb/ugs_tb.sv "$dir/src/ugs_tb.sv" <<'EOF' || return 1
import sys
text = open(sys.argv[1]).read()
old = "\n  ugs dut (\n"
if text.count(old) != 1:
    sys.exit(f"{sys.argv[1]}: expected one 'ugs dut (' instance, found {text.count(old)}")
open(sys.argv[2], "w").write(text.replace(old, "\n  ugs #(.LANES(LANES)) dut (\n"))
EOF

  generate_cases "$lanes" "$dir/tests/cases" || return 1
  echo "lanes: LANES=$lanes review cases in $dir/tests/cases/review.hex"

  # Rebuild only when a source or a flag has changed
  stamp=$({ echo "$lanes ${verilator_flags[*]}"; sha256sum "${rtl_files[@]}" tb/models/*.sv tb/ugs_tb_model.sv \
    "$dir/src/ugs_tb.sv"; } | sha256sum | cut -d' ' -f1)
  if [ -x "$dir/obj/bench" ] && [ "$(cat "$dir/stamp" 2> /dev/null)" = "$stamp" ]; then
    echo "lanes: LANES=$lanes bench up to date in $dir/obj"
    return 0
  fi
  rm -f "$dir/stamp"
  echo "lanes: building the bench at LANES=$lanes (log in $dir/build.log)"
  if ! verilator "${verilator_flags[@]}" -GLANES="$lanes" --Mdir "$dir/obj" -Irtl -Itb/models "${rtl_files[@]}" \
      tb/models/*.sv tb/ugs_tb_model.sv "$dir/src/ugs_tb.sv" > "$dir/build.log" 2>&1; then
    grep -m 20 '%Error' "$dir/build.log" || tail -20 "$dir/build.log"
    return 1
  fi
  [ -x "$dir/obj/bench" ] || return 1
  echo "$stamp" > "$dir/stamp"
}

# Run one test from a folder that holds tests/cases/review.hex
run_bench() {
  local binary=$1 cwd=$2 test=$3 log=$4
  local status=0
  (cd "$cwd" && timeout 300 "$binary" +verilator+seed+1 +test="$test" +period_ns="$period_ns") > "$log" 2>&1 \
    || status=$?
  echo "$status" > "$log.status"
}

# Judge one run's log; print its figures and reasons, return non-zero on a failure
judge() {
  local log=$1 lanes=$2 test=$3
  local status reasons=() figure_lanes set_cycles
  status=$(cat "$log.status")
  [ "$status" = 0 ] || reasons+=("bench exited with $status$([ "$status" = 124 ] && echo ', timed out')")
  grep -q '^BENCH FAIL' "$log" && reasons+=("$(grep -m 1 '^BENCH FAIL' "$log")")
  [ "$(grep '^BENCH ' "$log" | tail -1)" = "BENCH PASS" ] || reasons+=("no BENCH PASS as the last verdict")
  grep -q -E '%Error|Assertion failed' "$log" && reasons+=("$(grep -m 1 -E '%Error|Assertion failed' "$log")")
  if grep -q '^MISMATCH' "$log"; then
    reasons+=("first mismatch: $(grep -m 1 '^MISMATCH' "$log")")
  fi
  echo "    LANES=$lanes $test: $(grep '^BENCH ' "$log" | tail -1 || echo 'no bench verdict')"
  grep '^FIGURE ' "$log" | sed "s/^/    LANES=$lanes $test: /" || true

  # Check the lane count and the scaled cycle target of the workload
  if [ "$test" = workload ]; then
    figure_lanes=$(awk '$1 == "FIGURE" && $2 == "lanes" {print $3}' "$log")
    set_cycles=$(awk '$1 == "FIGURE" && $2 == "set_cycles" {print $3}' "$log")
    if [ "$figure_lanes" != "$lanes" ]; then
      reasons+=("lane count: the bench reports ${figure_lanes:-none}, expected $lanes")
    fi
    if [ -z "$set_cycles" ]; then
      reasons+=("no set_cycles figure")
    elif [ $((set_cycles * lanes)) -gt $((17500 * 8)) ]; then
      reasons+=("set_cycles $set_cycles over the target of $((17500 * 8 / lanes)) cycles (17,500 x 8 / $lanes)")
    else
      echo "    LANES=$lanes $test: set_cycles $set_cycles within the target of $((17500 * 8 / lanes)) cycles"
    fi
  fi

  if [ "${#reasons[@]}" -eq 0 ]; then
    echo "  PASS  LANES=$lanes $test"
    return 0
  fi
  echo "  FAIL  LANES=$lanes $test"
  printf '        %s\n' "${reasons[@]}"
  return 1
}

mkdir -p "$build"

# Check that the generator run this way reproduces the committed eight-lane cases
echo "lanes: regenerating the review cases at LANES=8"
generate_cases 8 "$build/L8/tests/cases" || fail "the case generator failed at LANES=8"
cmp -s "$build/L8/tests/cases/review.hex" tests/cases/review.hex \
  || fail "the case generator at LANES=8 does not reproduce tests/cases/review.hex"
echo "lanes: LANES=8 cases match tests/cases/review.hex"

# Self-test: a LANES=6 bench judged on bad inputs must fail
if [ "$selftest" = 1 ]; then
  dir=$build/L6
  caught=0
  build_bench 6 || fail "self-test, the bench does not build at LANES=6"
  mkdir -p "$dir/selftest"

  echo "lanes: self-test 1, LANES=6 bench against the committed eight-lane review cases"
  run_bench "$root/$dir/obj/bench" "$root" review "$dir/selftest/review.log"
  if ! judge "$dir/selftest/review.log" 6 review && grep -q 'bench pass table gives 24960 cycles' \
      "$dir/selftest/review.log"; then
    echo "lanes: self-test 1 failed as it must"
    caught=$((caught + 1))
  fi

  echo "lanes: self-test 2, LANES=6 workload judged as a seven-lane run"
  run_bench "$root/$dir/obj/bench" "$root/$dir" workload "$dir/selftest/workload.log"
  if ! judge "$dir/selftest/workload.log" 7 workload | tee "$dir/selftest/workload.verdict" \
      && grep -q 'lane count: the bench reports 6, expected 7' "$dir/selftest/workload.verdict"; then
    echo "lanes: self-test 2 failed as it must"
    caught=$((caught + 1))
  fi

  echo "lanes: self-test 3, LANES=6 random run as a control that must pass"
  run_bench "$root/$dir/obj/bench" "$root/$dir" random "$dir/selftest/random.log"
  if judge "$dir/selftest/random.log" 6 random; then
    caught=$((caught + 1))
  fi

  [ "$caught" = 3 ] || fail "self-test, $caught of 3 cases gave the expected verdict"
  echo "PASS: self-test, both bad inputs failed and the control passed"
  exit 0
fi

# Build and run every test at each lane count
failed=()
summary=()
for lanes in "${lane_counts[@]}"; do
  dir=$build/L$lanes
  if ! build_bench "$lanes"; then
    echo "  FAIL  LANES=$lanes build (see $dir/build.log)"
    failed+=("LANES=$lanes build")
    summary+=("$lanes build FAIL")
    continue
  fi
  for test in "${tests[@]}"; do
    echo "lanes: LANES=$lanes running $test"
    run_bench "$root/$dir/obj/bench" "$root/$dir" "$test" "$dir/$test.log"
    if judge "$dir/$test.log" "$lanes" "$test"; then
      summary+=("$lanes $test PASS")
    else
      failed+=("LANES=$lanes $test")
      summary+=("$lanes $test FAIL")
    fi
  done
done

echo "lanes: summary"
printf '  LANES=%s %-14s %s\n' $(printf '%s\n' "${summary[@]}")
[ "${#failed[@]}" -eq 0 ] || fail "${#failed[@]} runs failed: ${failed[*]}"
echo "PASS: every run at LANES ${lane_counts[*]} passed"
