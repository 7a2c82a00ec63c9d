#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:?usage: tests/reconnect/run.sh BUILD_DIR [RTL_DIR]}
rtl=${2:-rtl}
mkdir -p "$out"

if ! command -v verilator > /dev/null; then
  echo "RECONNECT RACE FAIL: verilator not found"
  exit 1
fi
for file in "$rtl/tmon_pkg.sv" "$rtl/tmon_port.sv" "$rtl/sim/fakeregfile_fault_pkg.sv"; do
  if [ ! -f "$file" ]; then
    echo "RECONNECT RACE FAIL: $file missing"
    exit 1
  fi
done

# COMPILE ORDER
# Packages first, then the design, the macro model, the clock-gate cell model, the bench's models and
# the top of this run. The bench's own top is left out.
files="$rtl/tmon_pkg.sv $rtl/sim/fakeregfile_fault_pkg.sv tb/tmon_tb_pkg.sv"
for file in "$rtl"/*.sv "$rtl"/sim/*.sv; do
  case " $files " in *" $file "*) ;; *) files="$files $file" ;; esac
done
files="$files tb/ICGx2_ASAP7_75t_L.sv tb/tmon_axi_checks.sv tb/tmon_router.sv tb/tmon_target.sv"
files="$files tb/tmon_ring_ctrl.sv tb/tmon_tap_drv.sv tests/reconnect/tmon_reconnect_tb.sv"

# BUILD
# Three jobs at most, so that a layout run beside it keeps its cores.
if ! verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module tmon_reconnect_tb --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
       -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Mdir "$out/obj" -o tmon_reconnect_tb $files \
       > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "RECONNECT RACE FAIL: build failed, see $out/build.log"
  exit 1
fi

# RUN
# Verilator's own report lines follow the bench's last line. A crash or a time-out leaves no verdict.
log="$out/run.log"
rc=0
timeout 600 "$out/obj/tmon_reconnect_tb" +period_ns=1.176 > "$log" 2>&1 || rc=$?
grep -E "^(NOTE|ERROR|stopping|FIGURE|BENCH|[0-9]+ errors)" "$log" || true
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ "$rc" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
  echo "RECONNECT RACE PASS"
  exit 0
fi
if grep -q "BENCH FAIL" "$log"; then
  echo "RECONNECT RACE FAIL: $(grep -c '^ERROR' "$log") errors, see $log"
else
  echo "RECONNECT RACE FAIL: no verdict, simulation status $rc, see $log"
fi
exit 1
