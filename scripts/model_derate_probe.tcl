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
if {[info exists ::env(SF_CORNER)]} {
  set corner $::env(SF_CORNER)
}
set ::env(SF_LIB) $::env(SF_WORK)/unused.lib
source [file join [file dirname [info script]] views_libs.tcl]
read_db $::env(SF_DB)
read_spef $::env(SF_SPEF)

set work $::env(SF_WORK)
file mkdir $work/constraints
set derates {}
foreach sdc [glob constraints/*.sdc] {
  set in [open $sdc]
  set lines [split [read $in] \n]
  close $in
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    if {[regexp {^\s*set_timing_derate\M} $line]} {
      lappend derates $line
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
set model_lib $work/with_derates.lib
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

# CAUSES
# The model's setup (slow corner) or hold (fast corner) of a few ports, set
# against the block's own timing as each sign-off condition is added to the
# conditions under which the model is written. The block's figure is given as
# the constraint that a model would need to leave exactly the block's slack:
# the window of the budget less the slack.
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set uncertainty [dict create]
foreach sdc [glob $work/constraints/*.sdc] {
  set in [open $sdc]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} \
           $line -> kind value clocks]} {
      foreach clock $clocks {
        dict set uncertainty $clock $kind $value
      }
    }
  }
  close $in
}
proc model_constraint {lib port type} {
  set in [open $lib]
  set lines [split [read $in] \n]
  close $in
  set pin ""
  set current ""
  set worst ""
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> current
    if {$pin eq $port && $current eq $type && [regexp {^\s*values\("([-0-9.]+)"\)} $line -> value]} {
      set worst [expr {$worst eq "" ? $value : max($worst, $value)}]
    }
  }
  if {$worst eq ""} {
    puts "model_derate_probe: no $type arc of $port in $lib"
    exit 1
  }
  return $worst
}
proc block_constraint {port} {
  global check delay uncertainty
  set worst ""
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $delay -group_path_count 1] {
      if {[$end is_path_delay]} {
        continue
      }
      set clock [get_name [get_property $end endpoint_clock]]
      set arrival [get_property [lindex [get_property $end points] 0] arrival]
      set slack [get_property $end slack]
      set margin [dict get $uncertainty $clock $check]
      if {$check eq "setup"} {
        set value [expr {[get_property [get_clocks $clock] period] - $margin - $arrival - $slack}]
      } else {
        set value [expr {$arrival - $margin - $slack}]
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}
set probe_ports {req_addr[15] req_valid binv_ack binv_ready}
set models {}
foreach port $probe_ports {
  lappend models [format "%s %.1f" $port [model_constraint $model_lib $port ${check}_rising]]
}
puts "model_derate_probe: $corner: $check of the model: [join $models {, }]"
proc step {label} {
  global probe_ports check corner
  set figures {}
  foreach port $probe_ports {
    lappend figures [format "%s %.1f" $port [block_constraint $port]]
  }
  puts "model_derate_probe: $corner: $check of the block, $label: [join $figures {, }]"
}
step "conditions of the model"
foreach line $derates {
  eval $line
}
step "with the derates"
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk cfg_clk}} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
step "and BUFx4_ASAP7_75t_L driving the data inputs"
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk cfg_clk}]
step "and driving the clocks (sign-off constraints)"
