# deliberate test bug: the fast shift model is written in a session that has
# both corners loaded, which gives it the slow clock-to-output.
# Usage, after make views and from a copy of its views:
#   cp -r build/flow/views build/views_both_corners
#   SF_LIB=build/views_both_corners/sf_slice_shift_fast.lib openroad -no_init -exit tests/cases/views_both_corners.tcl
#   SF_VIEWS=build/views_both_corners openroad -no_init -exit scripts/views_check.tcl
set platform build/platform/asap7
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${process}_nldm_*.lib*] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

set results build/flow/results/asap7/sf_slice/base
read_db $results/6_final.odb
read_spef $results/6_final.spef

set ::clock_tree_built 1
source build/flow/views_work/shift_fast/constraints/sf_slice_shift.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene fast -library_name sf_slice_shift_fast $::env(SF_LIB)
