# deliberate test bug: one spare NAND2 is deleted from a placed database, so
# its group is incomplete and the floorplan check must fail.
# Usage (from the project's root):
#   SF_DB=build/flow/results/asap7/sf_slice/base/3_place.odb SF_BAD_DB=build/spare_removed.odb \
#     openroad -no_init -exit tests/cases/spare_removed.tcl
#   SF_DB=build/spare_removed.odb SF_CONFIG=flow/config.mk SF_SYNTH=build/flow/reports/asap7/sf_slice/base/synth_cells.txt \
#     openroad -no_init -exit scripts/check_floorplan.tcl
read_db $::env(SF_DB)
set block [ord::get_db_block]
set inst [$block findInst spare_c4_r4_nand2]
if {$inst eq "NULL"} {
  puts "spare_removed: spare_c4_r4_nand2 is not in $::env(SF_DB)"
  exit 1
}
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
write_db $::env(SF_BAD_DB)
