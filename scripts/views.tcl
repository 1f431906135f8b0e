foreach name {SF_DB SF_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "views: $name is not set to an existing file"
    exit 1
  }
}
foreach name {SF_CORNER SF_LIB SF_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: $name is not set"
    exit 1
  }
}

# LIBRARIES
# Only this corner's libraries are loaded. With both corners in one session
# the fast model gets the slow clock-to-output.
set corner $::env(SF_CORNER)
source [file join [file dirname [info script]] views_libs.tcl]

# DESIGN
# Both corners read the one SPEF of the flow. The kit's extraction rules
# have a single RC corner, so an extraction per corner would give the same.
read_db $::env(SF_DB)
puts "views: $corner: read_spef $::env(SF_SPEF)"
read_spef $::env(SF_SPEF)

# RUN-TIME CONSTRAINTS
# write_timing_model keeps the input drive and adds the clk port's driving cell
# to every arc (17 ps at the slow corner), so the model is written from a copy
# of the constraints with set_driving_cell removed.
set work $::env(SF_WORK)
file mkdir $work/constraints
foreach sdc [glob constraints/*.sdc] {
  set in [open $sdc]
  set lines [split [read $in] \n]
  close $in
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    if {[regexp {^\s*[^#\s].*set_driving_cell} $line]} {
      puts "views: $sdc sets a driving cell in a form this script does not remove: $line"
      exit 1
    }
    lappend kept [string map [list "source constraints/" "source $work/constraints/"] $line]
  }
  set out [open $work/constraints/[file tail $sdc] w]
  puts -nonewline $out [join $kept \n]
  close $out
}

set ::clock_tree_built 1
source $work/constraints/sf_slice_func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_units

# TIMING MODEL
file mkdir [file dirname $::env(SF_LIB)]
write_timing_model -library_name sf_slice_$corner $::env(SF_LIB)
puts "views: $corner: wrote $::env(SF_LIB)"

# ABSTRACT
if {[info exists ::env(SF_LEF)] && $::env(SF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(SF_LEF)
  puts "views: wrote $::env(SF_LEF)"
}
