#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:?usage: tests/proofs/run.sh BUILD_DIR [bad]}
mode=${2:-}
mutant=tests/cases/mutants/collar_write_behind_stuck.patch
rm -rf "$out"
mkdir -p "$out/src"

# SOURCES
# Each proof reads copies under BUILD_DIR. The bad case swaps in a collar
# change that does matter and a sequencer that sends the excluded step.
cp rtl/*.sv tests/proofs/models.v tests/proofs/*.sv tests/proofs/*.sby "$out/src/"
cp rtl/tmon_mbist_collar.sv "$out/src/tmon_mbist_collar_mutant.sv"
if [ "$mode" = bad ]; then
  mutant=tests/cases/proofs_bad/collar_read_stuck.patch
  if ! patch -p2 -d "$out/src" --batch --forward --no-backup-if-mismatch \
         < tests/cases/proofs_bad/seq_tail_advance.patch > "$out/patch.log" 2>&1; then
    echo "MUTANT PROOFS FAIL: tests/cases/proofs_bad/seq_tail_advance.patch does not apply to rtl/"
    exit 1
  fi
fi
if ! patch --batch --forward --no-backup-if-mismatch "$out/src/tmon_mbist_collar_mutant.sv" \
       < "$mutant" >> "$out/patch.log" 2>&1; then
  echo "MUTANT PROOFS FAIL: $mutant does not apply to rtl/"
  exit 1
fi

# PROOFS
# Only a proof that SBY reports as PASS counts. A counterexample, an error
# or a time-out each fail.
failed=0
for proof in bist_step collar_advance; do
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
  echo "MUTANT PROOFS FAIL: $failed of 2 not proved"
  exit 1
fi
echo "MUTANT PROOFS PASS: 2 of 2"
