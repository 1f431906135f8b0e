# Probe: does write_timing_model carry the constraints' timing derates?
#
# Writes the func model at the slow corner twice from the routed database,
# once with the derates of the constraints and once after
# unset_timing_derate, and compares the two files apart from their library
# names. Also prints the block's own setup slack from a few ports with and
# without the derates. Environment: SF_DB, SF_SPEF, SF_WORK (a scratch
# folder under build/). Prints lines that start with "model_derate_probe:".
# Run by make model-derate-probe.
foreach name {SF_DB SF_SPEF SF_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "model_derate_probe: $name is not set"
    exit 1
  }
}
set corner slow
set ::env(SF_LIB) $::env(SF_WORK)/unused.lib
source [file join [file dirname [info script]] views_libs.tcl]
read_db $::env(SF_DB)
read_spef $::env(SF_SPEF)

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

set ports {req_addr[15] req_valid binv_ready}
proc port_slacks {ports} {
  set result {}
  foreach port $ports {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
    if {$path eq ""} {
      puts "model_derate_probe: no setup path from $port"
      exit 1
    }
    lappend result [format "%s %.1f ps" $port [expr {[$path slack] * 1e12}]]
  }
  return [join $result ", "]
}
write_timing_model -library_name probe $work/with_derates.lib
puts "model_derate_probe: block setup slack with the derates: [port_slacks $ports]"
unset_timing_derate
write_timing_model -library_name probe $work/without_derates.lib
puts "model_derate_probe: block setup slack without the derates: [port_slacks $ports]"

proc model_text {file} {
  set in [open $file]
  set text [read $in]
  close $in
  # The date line differs between two writes.
  regsub -all -line {^\s*date\s*:.*$} $text {} text
  return $text
}
if {[model_text $work/with_derates.lib] eq [model_text $work/without_derates.lib]} {
  puts "model_derate_probe: the models written with and without the derates are identical"
} else {
  puts "model_derate_probe: the models written with and without the derates differ"
}
