#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:?usage: tests/tap/run.sh BUILD_DIR EXPECTED_VALUES [PLUSARG ...]}
expected=${2:?usage: tests/tap/run.sh BUILD_DIR EXPECTED_VALUES [PLUSARG ...]}
shift 2
mkdir -p "$out"

if ! command -v verilator > /dev/null; then
  echo "TAP TEST FAIL: verilator not found"
  exit 1
fi
if [ ! -f "$expected" ]; then
  echo "TAP TEST FAIL: $expected missing"
  exit 1
fi

# COMPILE ORDER
# Packages first, then the design, the macro model, the clock-gate cell model and the bench.
files="rtl/tmon_pkg.sv rtl/sim/fakeregfile_fault_pkg.sv"
for file in rtl/*.sv rtl/sim/*.sv; do
  case " $files " in *" $file "*) ;; *) files="$files $file" ;; esac
done
files="$files tb/ICGx2_ASAP7_75t_L.sv tests/tap/tmon_tap_tb.sv"

# BUILD
# Two jobs, and the binary is built again only when a source is newer.
binary="$out/obj/tmon_tap_tb"
stale=1
if [ -x "$binary" ]; then
  stale=0
  for file in $files "$0"; do
    [ "$file" -nt "$binary" ] && stale=1
  done
fi
if [ "$stale" -eq 1 ]; then
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
         --top-module tmon_tap_tb --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
         -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Mdir "$out/obj" -o tmon_tap_tb $files \
         > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "TAP TEST FAIL: build failed, see $out/build.log"
    exit 1
  fi
fi

# RUN
# The verdict line is the bench's own. A crash or a time-out leaves none.
log="$out/run.log"
rc=0
timeout 600 "$binary" "+expected=$expected" "$@" > "$log" 2>&1 || rc=$?
grep -E "^(pass|FAIL|FIGURE|TAP TEST)" "$log" || true
if [ "$rc" -eq 0 ] && grep -q "^TAP TEST PASS" "$log" && ! grep -q "^FAIL" "$log"; then
  exit 0
fi
if ! grep -q "^TAP TEST" "$log"; then
  echo "TAP TEST FAIL: no verdict, simulation status $rc, see $log"
fi
exit 1
