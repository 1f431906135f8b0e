# Standalone SDC of one mode for the hand-off views.
#
# The block's constraints source the signoff command's sdc.tcl for
# at_mean_arrival, which picks the register whose clock arrives nearest the
# mean arrival of the routed tree as the reference of every port delay. Here
# the constraints are read on the routed database at the slow corner and
# written out again with write_sdc, so that the view names that register
# itself and sources nothing.
foreach name {SF_DB SF_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "views_sdc: $name is not set to an existing file"
    exit 1
  }
}
foreach name {SF_MODE SF_SDC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_sdc: $name is not set"
    exit 1
  }
}
set mode $::env(SF_MODE)
set sdc constraints/sf_slice_$mode.sdc
if {![file exists $sdc]} {
  puts "views_sdc: no constraints for mode $mode ($sdc)"
  exit 1
}

set corner slow
source [file join [file dirname [info script]] views_libs.tcl]
read_db $::env(SF_DB)
read_spef $::env(SF_SPEF)

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# The reference registers that at_mean_arrival chose, for the log.
foreach clock {clk cfg_clk} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    puts "views_sdc: $mode: $clock has no propagated tree to reference ($words)"
    exit 1
  }
  puts "views_sdc: $mode: $clock ports referenced to [get_full_name [lindex $words end]]"
}

write_sdc -no_timestamp $::env(SF_SDC_OUT)
puts "views_sdc: $mode: wrote $::env(SF_SDC_OUT)"
