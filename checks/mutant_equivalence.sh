#!/bin/sh
# Usage: mutant_equivalence.sh [MUTANT_PATCH]
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/mutant_equivalence
rm -rf "$out"
mkdir -p "$out"
patch_file=${1:-$root/tests/cases/walk_last_without_walk_first.patch}

# MUTANT
# The surviving mutant of the mutants run, applied to a copy of its unit.
# Its module and the wires that it changes by design are renamed, so that
# only outputs and registers are matched with the RTL.
cp "$root/rtl/sf_bank_issue.sv" "$out/sf_bank_issue_mutant.sv"
patch -s "$out/sf_bank_issue_mutant.sv" "$patch_file" || {
  echo "MUTANT EQUIVALENCE FAIL: $patch_file does not apply"; exit 1; }
sed -i -e 's/^module sf_bank_issue$/module sf_bank_issue_mutant/' \
  -e 's/\bwalk_last\b/walk_last_mutant/g' \
  -e 's/\bselect_walk_last\b/select_walk_last_mutant/g' "$out/sf_bank_issue_mutant.sv"

# PROOF
cat > "$out/equiv.ys" <<SCRIPT
read_slang $root/rtl/sf_pkg.sv $root/rtl/sf_bank_issue.sv $out/sf_bank_issue_mutant.sv --top sf_bank_issue --top sf_bank_issue_mutant -D SYNTHESIS
proc
opt_clean
equiv_make sf_bank_issue sf_bank_issue_mutant equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
SCRIPT
if timeout 600 yosys -q -l "$out/equiv.log" "$out/equiv.ys" > /dev/null 2>&1; then
  grep -E "are proven" "$out/equiv.log"
  echo "MUTANT EQUIVALENCE PASS: the mutant equals sf_bank_issue at every output and register"
else
  grep -E "proven|ERROR" "$out/equiv.log" | tail -5
  echo "MUTANT EQUIVALENCE FAIL: see build/mutant_equivalence/equiv.log"
  exit 1
fi
