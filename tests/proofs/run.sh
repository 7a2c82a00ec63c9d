#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:?usage: tests/proofs/run.sh BUILD_DIR [bad]}
mode=${2:-}
collar_mutant=tests/cases/mutants/collar_write_behind_stuck.patch
wheel_mutant=tests/cases/mutants/wheel_idle_armed_stuck.patch
proofs="bist_step collar_advance owed_idle wheel_owed"
rm -rf "$out"
mkdir -p "$out/src"

# SOURCES
# Each proof reads copies under BUILD_DIR. The bad case swaps in a collar
# change and a wheel change that do matter, a sequencer that sends the
# excluded step, and a write table that may issue an entry in the cycle in
# which it retires.
cp rtl/*.sv tests/proofs/models.v tests/proofs/*.sv tests/proofs/*.sby "$out/src/"
cp rtl/tmon_mbist_collar.sv "$out/src/tmon_mbist_collar_mutant.sv"
cp rtl/tmon_timer_wheel.sv "$out/src/tmon_timer_wheel_mutant.sv"
if [ "$mode" = bad ]; then
  collar_mutant=tests/cases/proofs_bad/collar_read_stuck.patch
  wheel_mutant=tests/cases/proofs_bad/wheel_idle_stage_stuck.patch
  if ! patch -p2 -d "$out/src" --batch --forward --no-backup-if-mismatch \
         < tests/cases/proofs_bad/seq_tail_advance.patch > "$out/patch.log" 2>&1; then
    echo "MUTANT PROOFS FAIL: tests/cases/proofs_bad/seq_tail_advance.patch does not apply to rtl/"
    exit 1
  fi
  if ! patch -p3 -d "$out/src" --batch --forward --no-backup-if-mismatch \
         < tests/cases/proofs_bad/owed_idle_issue_retiring.patch >> "$out/patch.log" 2>&1; then
    echo "MUTANT PROOFS FAIL: tests/cases/proofs_bad/owed_idle_issue_retiring.patch does not apply to tests/proofs/"
    exit 1
  fi
fi
mutate() {
  if ! patch --batch --forward --no-backup-if-mismatch "$out/src/$2" < "$1" >> "$out/patch.log" 2>&1; then
    echo "MUTANT PROOFS FAIL: $1 does not apply to rtl/"
    exit 1
  fi
}
mutate "$collar_mutant" tmon_mbist_collar_mutant.sv
mutate "$wheel_mutant" tmon_timer_wheel_mutant.sv

# PROOFS
# Only a proof that SBY reports as PASS counts. A counterexample, an error
# or a time-out each fail.
total=$(echo $proofs | wc -w)
failed=0
for proof in $proofs; do
  if (cd "$out/src" && sby -f -d "../$proof" "$proof.sby") > "$out/$proof.log" 2>&1; then
    echo "PROOF PASS: $proof"
  else
    status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$out/$proof.log" | tail -n 1)
    case "$status" in
      FAIL) reason="counterexample" ;;
      "") reason="no verdict" ;;
      *) reason=$(echo "$status" | tr 'A-Z' 'a-z') ;;
    esac
    echo "PROOF FAIL: $proof ($reason), see $out/$proof.log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "MUTANT PROOFS FAIL: $failed of $total not proved"
  exit 1
fi
echo "MUTANT PROOFS PASS: $total of $total"
