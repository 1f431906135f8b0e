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
switch $corner {
  slow { set process SS }
  fast { set process FF }
  default {
    puts "views: SF_CORNER must be slow or fast, not $corner"
    exit 1
  }
}
set platform build/platform/asap7
if {[info exists ::env(SF_PLATFORM)]} {
  set platform $::env(SF_PLATFORM)
}
source $platform/liberty_suppressions.tcl

set libs {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    if {[llength $found] != 1} {
      puts "views: expected one $group $vt $process library in $platform, found [llength $found]"
      exit 1
    }
    lappend libs {*}$found
  }
}
# The array model is in ns and pF, so it is read after the cell libraries,
# which set the session's units to ps and fF. It has a typical view only.
lappend libs $platform/lib/NLDM/fakeram_256x64.lib
foreach lib $libs {
  puts "views: $corner: read_liberty $lib"
  read_liberty $lib
}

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
