foreach name {SF_DB SF_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "views: $name is not set to an existing file"
    exit 1
  }
}
foreach name {SF_MODE SF_CORNER SF_LIB SF_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: $name is not set"
    exit 1
  }
}
set mode $::env(SF_MODE)
if {$mode ni {func shift}} {
  puts "views: SF_MODE must be func or shift, not $mode"
  exit 1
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
puts "views: $mode $corner: read_spef $::env(SF_SPEF)"
read_spef $::env(SF_SPEF)

# RUN-TIME CONSTRAINTS
# write_timing_model keeps the input drive and adds the clk port's driving cell
# to every arc (17 ps at the slow corner), so the model is written from a copy
# of the constraints with set_driving_cell removed.
# The shift model also drops the case analysis on scan_en. Held at 1 the port
# is a constant and the model would get no setup or hold arc for it.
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
    if {$mode eq "shift" && [file tail $sdc] eq "sf_slice_shift.sdc"
        && ![regexp {^\s*#} $line] && [regexp {\mset_case_analysis\M.*scan_en} $line]} {
      if {![regexp {^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]\s*$} $line]} {
        puts "views: $sdc sets scan_en in a form this script does not remove: $line"
        exit 1
      }
      continue
    }
    lappend kept [string map [list "source constraints/" "source $work/constraints/"] $line]
  }
  set out [open $work/constraints/[file tail $sdc] w]
  puts -nonewline $out [join $kept \n]
  close $out
}

set ::clock_tree_built 1
source $work/constraints/sf_slice_$mode.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_units

# TIMING MODEL
set library sf_slice_${mode}_$corner
file mkdir [file dirname $::env(SF_LIB)]
write_timing_model -library_name $library $::env(SF_LIB)

# MACRO PATHS
# The fakeram_256x64 view is typical only, so any port arc that reaches a
# macro, and a clock insertion that ends at a macro clock pin, is an estimate.
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $macros] == 0} {
  puts "views: $mode $corner: no fakeram_256x64 instance found"
  exit 1
}
set macro_ports {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -to [get_pins -of_objects $macros] \
                    -path_delay min_max -unconstrained -group_path_count 10000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  lappend macro_ports [get_full_name [lindex [[$path_end path] pins] 0]]
}
foreach path_end [find_timing_paths -from $macros -to [all_outputs] \
                    -path_delay min_max -unconstrained -group_path_count 10000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  lappend macro_ports [get_full_name [$path_end pin]]
}
set macro_ports [lsort -unique $macro_ports]
puts "views: $mode $corner: [llength $macro_ports] ports with a data path to or from a macro"

with_output_to_variable report {
  report_clock_latency -clock [all_clocks] -include_internal_latency
}
puts $report
set macro_clock_pins {}
foreach macro $macros {
  lappend macro_clock_pins [get_full_name $macro]/clk
}
set macro_sinks {}
foreach line [split $report \n] {
  regexp {^Clock (\S+)} $line -> clock
  if {[regexp {network latency (\S+)$} $line -> pin] && $pin in $macro_clock_pins} {
    set bound [expr {[string trim [string range $line 0 6]] eq "" ? "max" : "min"}]
    lappend macro_sinks "${bound}_clock_tree_path of $clock"
  }
}
set macro_sinks [lsort -unique $macro_sinks]
puts "views: $mode $corner: clock insertion at a macro clock pin: [expr {[llength $macro_sinks] ? [join $macro_sinks {, }] : {none}}]"

# NOTES
set notes "sf_slice in the $mode mode at the $corner corner ($process cell libraries), from the routed\
  database and SPEF with propagated clocks, source latency 0 and no driving cell."
if {$mode eq "shift"} {
  append notes " scan_en is not held at 1, so it has its own setup and hold arcs."
}
append notes " The fakeram_256x64 macros have a typical view only, used at every corner with a 10% derate,\
  so every figure that rests on it is an estimate."
if {[llength $macro_ports] == 0} {
  append notes " No port has a data path to or from a macro."
} else {
  append notes " Estimates: every arc of [join $macro_ports {, }]."
}
if {[llength $macro_sinks] == 1} {
  append notes " The clock insertion figure [lindex $macro_sinks 0] ends at a macro clock pin,\
    loaded by that view, and is an estimate too."
} elseif {[llength $macro_sinks] > 1} {
  append notes " The clock insertion figures [join $macro_sinks { and }] end at a macro clock pin,\
    loaded by that view, and are estimates too."
}

# write_timing_model leaves the library comment empty and has no option for it.
set in [open $::env(SF_LIB)]
set text [read $in]
close $in
if {![regexp -line -indices {^\s*comment\s*:\s*("")} $text -> quotes]} {
  puts "views: $mode $corner: no empty library comment in $::env(SF_LIB)"
  exit 1
}
set text [string replace $text {*}$quotes "\"$notes\""]
set out [open $::env(SF_LIB) w]
puts -nonewline $out $text
close $out
puts "views: $mode $corner: wrote $::env(SF_LIB) ($library)"

# ABSTRACT
if {[info exists ::env(SF_LEF)] && $::env(SF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(SF_LEF)
  puts "views: wrote $::env(SF_LEF)"
}
