#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus.
# Usage: scripts/xcheck.sh BUILD_DIR [PATCH ...]
# Patches apply to a copy of rtl/ under BUILD_DIR, never to rtl/ itself.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/xcheck.sh BUILD_DIR [PATCH ...]}
shift
mkdir -p "$out"
rm -f "$out/build.log" "$out/run.log" "$out/xcheck.vvp"

# SOURCES
src=rtl
if [ $# -gt 0 ]; then
  src=$out/rtl
  rm -rf "$src"
  cp -r rtl "$src"
  for patch in "$@"; do
    if ! patch -d "$out" -p1 --batch --forward --no-backup-if-mismatch < "$patch" > "$out/patch.log" 2>&1; then
      cat "$out/patch.log"
      echo "XCHECK FAIL: $patch does not apply to rtl/"
      exit 1
    fi
  done
fi

# Packages first, then the design, the macro and clock-gate models and the bench.
files="$src/tmon_pkg.sv $src/sim/fakeregfile_fault_pkg.sv"
for file in "$src"/*.sv "$src"/sim/*.sv; do
  case " $files " in *" $file "*) ;; *) files="$files $file" ;; esac
done
files="$files tb/ICGx2_ASAP7_75t_L.sv tb/tmon_xcheck_tb.sv"

# COMPILE
# Icarus reports every always_comb that reads a constant select of a vector
# as "sorry", but only widens the sensitivity, so those lines are left in the
# log and kept off the console. An implicit net is fatal: Icarus 13 creates
# one for a wildcard-imported package constant first named in a port
# connection, and the simulated design then differs from the RTL.
if ! iverilog -g2012 -Wimplicit -s tmon_xcheck_tb -o "$out/xcheck.vvp" $files > "$out/build.log" 2>&1; then
  grep -v "constant selects in always_\* processes" "$out/build.log" | head -40
  echo "XCHECK FAIL: Icarus could not compile the design (see $out/build.log)"
  exit 1
fi
if grep "implicit definition of wire" "$out/build.log"; then
  echo "XCHECK FAIL: Icarus made implicit nets in the design (see $out/build.log)"
  exit 1
fi

# RUN
status=0
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || status=$?
grep "^XCHECK" "$out/run.log" || true
if [ "$status" -ne 0 ]; then
  echo "XCHECK FAIL: simulation exited with status $status (see $out/run.log)"
  exit 1
fi
if ! grep -q "^XCHECK PASS" "$out/run.log" || grep -q "^XCHECK FAIL" "$out/run.log"; then
  exit 1
fi
