#!/bin/sh
# Runs flow/fast_reference.tcl on two bad constraint sets, each of which must
# stop it with FLW-0974 (tests/cases/fast_reference_faults.tcl).
set -u
db=$1
work=$2
openroad=${OPENROAD:-openroad}
rm -rf "$work" && mkdir -p "$work" || exit 1
status=0
for case in unreferenced nonzero_min; do
  SF_CASE=$case SF_DB=$db "$openroad" -no_init -exit tests/cases/fast_reference_faults.tcl > "$work/$case.log" 2>&1
  code=$?
  if [ $code -ne 0 ] && grep -q "FLW-0974" "$work/$case.log"; then
    echo "fast_reference_faults: $case stopped as it must: $(grep -m1 'FLW-0974' "$work/$case.log")"
  else
    echo "fast_reference_faults: FAIL $case was not stopped by FLW-0974 (exit $code, log $work/$case.log)"
    status=1
  fi
done
exit $status
