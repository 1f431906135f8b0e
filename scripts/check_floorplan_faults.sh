#!/bin/sh
# Runs the floorplan check on three bad outlines, a bus out of order and two
# faults of the spare cells, each of which must fail.
set -u
db=$1
synth=$2
work=$3
openroad=${OPENROAD:-openroad}
rm -rf "$work" && mkdir -p "$work" || exit 1

# BAD INPUTS
sed 's/^export DIE_AREA = .*/export DIE_AREA = 0 0 200.000 141.893/' flow/config.mk > "$work/die_setting.mk"
sed 's/^export DIE_AREA = .*/export CORE_UTILIZATION = 53/; /^export CORE_AREA/d' flow/config.mk > "$work/utilization_setting.mk"
cat > "$work/wide_die.tcl" <<TCL
read_db $db
odb::Rect wide 0 0 199000 141893
[ord::get_db_block] setDieArea wide
write_db $work/wide_die.odb
TCL
"$openroad" -no_init -exit "$work/wide_die.tcl" > "$work/wide_die.log" 2>&1
if [ ! -s "$work/wide_die.odb" ]; then
  echo "floorplan_faults: FAIL the wide-die database was not written"
  exit 1
fi

SF_DB_IN=$db SF_DB_OUT=$work/bus_out_of_order.odb "$openroad" -no_init -exit tests/cases/bus_out_of_order.tcl \
  > "$work/bus_out_of_order_build.log" 2>&1
if [ ! -s "$work/bus_out_of_order.odb" ]; then
  echo "floorplan_faults: FAIL the database with a bus out of order was not written"
  exit 1
fi

for case in spare_removed spare_misused; do
  SF_DB=$db SF_BAD_DB=$work/$case.odb "$openroad" -no_init -exit tests/cases/$case.tcl > "$work/${case}_build.log" 2>&1
  if [ ! -s "$work/$case.odb" ]; then
    echo "floorplan_faults: FAIL the database of $case was not written"
    exit 1
  fi
done

# EACH MUST FAIL
faults=0
for case in "die_setting $db $work/die_setting.mk" "utilization_setting $db $work/utilization_setting.mk" \
            "wide_die $work/wide_die.odb flow/config.mk" "bus_out_of_order $work/bus_out_of_order.odb flow/config.mk" \
            "spare_removed $work/spare_removed.odb flow/config.mk" "spare_misused $work/spare_misused.odb flow/config.mk"; do
  set -- $case
  SF_DB=$2 SF_CONFIG=$3 SF_SYNTH=$synth "$openroad" -no_init -exit scripts/check_floorplan.tcl > "$work/$1.log" 2>&1
  status=$?
  missed=$(grep -c "^check_floorplan: FAIL" "$work/$1.log")
  if [ $status -ne 0 ] && [ "$missed" -gt 0 ]; then
    echo "floorplan_faults: $1 caught, $missed targets missed: $(grep "^check_floorplan: FAIL" "$work/$1.log" | head -1 | cut -c1-150)"
  else
    echo "floorplan_faults: FAIL $1 passed the floorplan check (exit $status)"
    faults=$((faults + 1))
  fi
done
[ $faults -eq 0 ] || exit 1
echo "floorplan_faults: every bad outline, the bus out of order and both spare faults were caught"
