#!/bin/bash
# UGS reset copy split check

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=build/reset_split
release=1dc79d5
selftest=0
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) selftest=1 ;;
    --build) shift; build=${1:-} ;;
    *) echo "FAIL: unknown option $1 (usage: run.sh [--selftest] [--build DIR])"; exit 2 ;;
  esac
  shift
done
cd "$root" || { echo "FAIL: no project root"; exit 1; }

fail() {
  echo "FAIL: $*"
  exit 1
}

# Check the tools and sources
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ "$selftest" = 0 ] || command -v git > /dev/null || fail "git not found"
echo "reset split: $(verilator --version)"
for file in design.json tests/reset_split/ugs_split_tb.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
    tb/models/fakeram7_128x64.sv; do
  [ -f "$file" ] || fail "$file not found"
done

# Copy the RTL under test: the working tree's, or release 1.1's for the self-test
list_files='import json, sys; print("\n".join(json.load(sys.stdin)["files"]))'
if [ "$selftest" = 1 ]; then
  work=$build/release-1.1
  git rev-parse --verify -q "$release^{commit}" > /dev/null || fail "release 1.1 commit $release not found"
  mapfile -t rtl_files < <(git show "$release:design.json" | python3 -c "$list_files")
else
  work=$build/work
  mapfile -t rtl_files < <(python3 -c "$list_files" < design.json)
fi
[ "${#rtl_files[@]}" -gt 0 ] || fail "no RTL files listed"
rm -rf "$work/rtl" "$work/obj"
mkdir -p "$work/rtl" || fail "cannot create $work"
copies=()
for file in "${rtl_files[@]}"; do
  copy=$work/rtl/$(basename "$file")
  if [ "$selftest" = 1 ]; then
    git show "$release:$file" > "$copy" || fail "cannot take $file from $release"
  else
    cp "$file" "$copy" || fail "cannot copy $file"
  fi
  copies+=("$copy")
done
if [ "$selftest" = 1 ]; then
  echo "reset split: self-test on the RTL of release 1.1 ($release) in $work/rtl"
else
  echo "reset split: RTL of the working tree in $work/rtl"
fi

# Find the first flop that reads each domain's copy of the other domain's reset
# A copy that enters a two-flop synchronizer is read first by that synchronizer's first stage. A copy that goes
# straight into logic is read by many flops, and the two named in the fault cases stand for them.
readers=$(python3 - "$work/rtl/ugs.sv" <<'EOF'
import re
import sys
text = re.sub(r"//[^\n]*", "", open(sys.argv[1]).read())
instances = {}
for module, name, body in re.findall(r"\b(\w+)\s+(u_\w+)\s*\(([^;]*?)\)\s*;", text, re.S):
    instances[name] = (module, dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", body)))
cases = [("CORE", "u_core_reset_pclk", "u_apb", "core_ready", "request"),
         ("APB", "u_apb_reset_clk", "u_cdc", "apb_ready", "acknowledge")]
for label, copier, user, port, flop in cases:
    if copier not in instances or "sync_rst_n" not in instances[copier][1]:
        sys.exit(f"no reset copy {copier} in {sys.argv[1]}")
    net = instances[copier][1]["sync_rst_n"]
    found = [name for name, (module, ports) in instances.items()
             if module == "ugs_sync" and ports.get("async_in") == net]
    if found:
        reader = f"dut.{found[0]}.stage1"
    elif instances.get(user, ("", {}))[1].get(port) == net:
        reader = f"dut.{user}.{flop}"
    else:
        sys.exit(f"no reader of {net} found in {sys.argv[1]}")
    print(f"{label} dut.{net} {reader}")
EOF
) || fail "cannot find the readers of the reset copies: $readers"
read -r _ core_copy core_reader <<< "$(grep '^CORE ' <<< "$readers")"
read -r _ apb_copy apb_reader <<< "$(grep '^APB ' <<< "$readers")"
echo "reset split: APB side's copy of the core reset $core_copy, read first by $core_reader"
echo "reset split: core's copy of the APB reset $apb_copy, read first by $apb_reader"

# Build the bench with the readers as macros
echo "reset split: building into $work/obj (log in $work/build.log)"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 -CFLAGS -O1 \
    --top-module ugs_split_tb -o split --Mdir "$work/obj" \
    -DCORE_COPY="$core_copy" -DCORE_COPY_READER="$core_reader" -DAPB_COPY="$apb_copy" -DAPB_COPY_READER="$apb_reader" \
    tests/reset_split/ugs_split_tb.sv "${copies[@]}" tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
    tb/models/fakeram7_128x64.sv > "$work/build.log" 2>&1; then
  grep -m 20 '%Error' "$work/build.log" || tail -20 "$work/build.log"
  fail "verilator could not build the bench (see $work/build.log)"
fi
[ -x "$work/obj/split" ] || fail "no bench binary in $work/obj"

# Simulate
echo "reset split: simulating"
timeout 600 "$work/obj/split" +verilator+seed+1 > "$work/split.log" 2>&1
status=$?
grep -E '^(split:|CASE|SPLIT|MISMATCH)' "$work/split.log"
[ $status -eq 0 ] || fail "the bench exited with $status (see $work/split.log)"
grep -q '^SPLIT ' "$work/split.log" || fail "no SPLIT verdict in $work/split.log"

if [ "$selftest" = 1 ]; then
  if grep -q '^SPLIT FAIL: [0-9]* mismatches' "$work/split.log" && grep -q '^CASE a FAIL' "$work/split.log" \
      && grep -q '^CASE b FAIL' "$work/split.log"; then
    echo "PASS: self-test, both cases failed on the RTL of release 1.1"
    exit 0
  fi
  fail "self-test, the bench did not fail both cases on the RTL of release 1.1"
fi

if [ "$(grep '^SPLIT ' "$work/split.log" | tail -1)" = "SPLIT PASS" ] && grep -q '^CASE a PASS' "$work/split.log" \
    && grep -q '^CASE b PASS' "$work/split.log"; then
  echo "PASS: both resets, with the first reader of the other domain's copy one edge late"
  exit 0
fi
fail "see $work/split.log"
