# deliberate test bug: one group's spares are half used without being listed
# as used (an inverter off its tie net, on the reset buffer's output, driving the group's buffer, and no
# longer dont_touch), its flop is moved 10 um and another group's flop is
# made dont_touch, so the floorplan check must fail on ties, outputs,
# dont_touch and the grid.
# Usage (from the project's root):
#   SF_DB=build/flow/results/asap7/sf_slice/base/3_place.odb SF_BAD_DB=build/spare_misused.odb \
#     openroad -no_init -exit tests/cases/spare_misused.tcl
#   SF_DB=build/spare_misused.odb SF_CONFIG=flow/config.mk SF_SYNTH=build/flow/reports/asap7/sf_slice/base/synth_cells.txt \
#     openroad -no_init -exit scripts/check_floorplan.tcl
read_db $::env(SF_DB)
set block [ord::get_db_block]
foreach name {spare_c6_r2_inv spare_c6_r2_buf spare_c6_r2_sdfh spare_c7_r2_sdfh} {
  if {[$block findInst $name] eq "NULL"} {
    puts "spare_misused: $name is not in $::env(SF_DB)"
    exit 1
  }
}
set inverter [$block findInst spare_c6_r2_inv]
set buffer [$block findInst spare_c6_r2_buf]
$inverter setDoNotTouch 0
$buffer setDoNotTouch 0
set probe [odb::dbNet_create $block spare_probe]
[$inverter findITerm Y] connect $probe
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $probe
[$inverter findITerm A] disconnect
set reset_buffer [[lindex [[[$block findBTerm rst_n] getNet] getITerms] 0] getInst]
[$inverter findITerm A] connect [[$reset_buffer findITerm Y] getNet]
$buffer setDoNotTouch 1

set flop [$block findInst spare_c6_r2_sdfh]
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
[$block findInst spare_c7_r2_sdfh] setDoNotTouch 1
write_db $::env(SF_BAD_DB)
