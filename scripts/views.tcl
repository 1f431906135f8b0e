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
set removed_lines {}
foreach sdc [glob constraints/*.sdc] {
  set in [open $sdc]
  set lines [split [read $in] \n]
  close $in
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      lappend removed_lines $line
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
# write_timing_model sets the derates, port delays and loads aside, and takes
# an ideal edge at every input. The model is written as it comes, then each
# arc is moved to the block's own timing of the same budget (below).
set library sf_slice_${mode}_$corner
set written $work/sf_slice_${mode}_${corner}_written.lib
write_timing_model -library_name $library $written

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

# BLOCK TIMING
# The block is timed with the driving cells put back, so with every sign-off
# constraint of the mode. In the shift mode scan_en stays free as above, which
# times a superset of the mode's paths.
foreach line $removed_lines {
  eval $line
}

# Uncertainty and output load as the mode's constraints give them
proc read_constraints {sdc} {
  global uncertainty output_load work mode corner
  set in [open $sdc]
  set lines [split [read $in] \n]
  close $in
  foreach line $lines {
    if {[regexp {^\s*#} $line]} {
      continue
    }
    if {[regexp "^\\s*source\\s+($work/constraints/\\S+)" $line -> inner]} {
      read_constraints $inner
    }
    if {[regexp {\mset_clock_uncertainty\M} $line]} {
      if {![regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]\s*$} \
              $line -> check value clocks]} {
        puts "views: $mode $corner: $sdc sets an uncertainty in a form this script does not read: $line"
        exit 1
      }
      foreach clock $clocks {
        dict set uncertainty $clock $check $value
      }
    }
    if {[regexp {\mset_load\M} $line]} {
      if {![regexp {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$} $line -> output_load]} {
        puts "views: $mode $corner: $sdc sets a load in a form this script does not read: $line"
        exit 1
      }
    }
  }
}
set uncertainty [dict create]
set output_load ""
read_constraints $work/constraints/sf_slice_$mode.sdc
foreach clock [all_clocks] {
  foreach check {setup hold} {
    if {![dict exists $uncertainty [get_name $clock] $check]} {
      puts "views: $mode $corner: no $check uncertainty for [get_name $clock] in the constraints"
      exit 1
    }
  }
}
if {$output_load eq ""} {
  puts "views: $mode $corner: the constraints set no output load"
  exit 1
}
# Arcs of the written model, by pin, related pin and timing type, with the
# load index of each delay table.
proc model_arcs {path} {
  set in [open $path]
  set lines [split [read $in] \n]
  close $in
  set arcs [dict create]
  set pin ""
  set related ""
  set type ""
  set index {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      continue
    }
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
      set index [lmap value [split $numbers ,] {string trim $value}]
    }
    if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $line -> table template]} {
      if {$pin eq "" || $type eq ""} {
        puts "views: $path: a $table table outside a pin's timing group"
        exit 1
      }
      dict set arcs [list $pin $related $type] [expr {$template eq "scalar" ? {} : $index}]
    }
  }
  return $arcs
}
set arcs [model_arcs $written]

proc first_arrival {end} {
  return [get_property [lindex [get_property $end points] 0] arrival]
}
proc last_arrival {end} {
  return [get_property [lindex [get_property $end points] end] arrival]
}
proc end_clock {end property} {
  set clock [get_property $end $property]
  return [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}]
}

# Worst check of a port against one clock for an edge at the port. The
# window is what the budget leaves the block between the arrival at the pin
# and the capturing edge, uncertainty taken off.
proc input_figure {port clock check rf} {
  global uncertainty
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  foreach end [find_timing_paths -${rf}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay \
                 -group_path_count 1 -endpoint_path_count 1] {
    if {!([$end is_check] || [$end is_gated_clock] || [$end is_data_check]) || [$end is_path_delay]
        || [$end is_output_delay]} {
      continue
    }
    if {[end_clock $end startpoint_clock] ne $clock || [end_clock $end endpoint_clock] ne $clock} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [first_arrival $end] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} {
    return {}
  }
  lassign $worst slack arrival endpoint
  set margin [dict get $uncertainty $clock $check]
  if {$check eq "setup"} {
    set window [expr {[get_property [get_clocks $clock] period] - $margin - $arrival}]
  } else {
    set window [expr {$arrival - $margin}]
  }
  return [list $window $slack $endpoint]
}

# Delay from a clock edge, or from an input's arrival, to an output. The
# late delay at the slow corner and the early one at the fast corner.
proc output_figure {port related rf} {
  set delay [expr {$::corner eq "slow" ? "max" : "min"}]
  set is_clock [expr {[get_clocks -quiet $related] ne ""}]
  if {$is_clock} {
    set from [get_clocks $related]
  } else {
    set from [get_ports $related]
  }
  set found ""
  foreach end [find_timing_paths -from $from -${rf}_to [get_ports $port] -path_delay $delay \
                 -group_path_count 1 -endpoint_path_count 1] {
    if {$is_clock} {
      if {[end_clock $end startpoint_clock] ne $related || [end_clock $end endpoint_clock] ne $related
          || [$end is_path_delay]} {
        continue
      }
      set value [last_arrival $end]
    } else {
      set value [expr {[last_arrival $end] - [first_arrival $end]}]
    }
    if {$found eq "" || ($delay eq "max" ? $value > $found : $value < $found)} {
      set found $value
    }
  }
  return $found
}

set records {}
set pending {}
set loads {}
set skipped {}
dict for {key index} $arcs {
  lassign $key pin related type
  switch -glob $type {
    setup_* - hold_* {
      set check [lindex [split $type _] 0]
      set port_clocks {}
      foreach end [find_timing_paths -from [get_ports $pin] -path_delay max -group_path_count 1] {
        lappend port_clocks [end_clock $end startpoint_clock]
      }
      if {$type ni {setup_rising hold_rising}} {
        lappend skipped [list $pin $related $type "no falling-edge check is compared"]
        continue
      }
      if {[lsearch -exact $port_clocks $related] < 0} {
        set reason [expr {[lsearch -not -exact $port_clocks ""] < 0 ? "asynchronous input" : "clock crossing"}]
        lappend skipped [list $pin $related $type "$reason, timed by set_max_delay in the block"]
        continue
      }
      foreach rf {rise fall} {
        set figure [input_figure $pin $related $check $rf]
        if {$figure eq ""} {
          lappend skipped [list $pin $related "$type $rf" "no $check check against $related in the block"]
          continue
        }
        lappend records [list input $pin $related $check $rf {*}$figure]
      }
    }
    rising_edge - combinational {
      set loads $index
      foreach rf {rise fall} {
        lappend pending [list $pin $related $type $rf]
      }
    }
    default {
      lappend skipped [list $pin $related $type "not a port arc"]
    }
  }
}

# Outputs at every load of the model's tables, one load at a time
if {[lsearch -exact $loads $output_load] < 0} {
  lappend loads $output_load
}
set delays [dict create]
foreach load $loads {
  set_load $load [all_outputs]
  foreach item $pending {
    lassign $item pin related type rf
    set value [output_figure $pin $related $rf]
    if {$value ne ""} {
      dict set delays [list $pin $related $type $rf] $load $value
    }
  }
}
set_load $output_load [all_outputs]
foreach item $pending {
  lassign $item pin related type rf
  if {![dict exists $delays $item]} {
    set timed [expr {$corner eq "slow" ? "late" : "early"}]
    lappend skipped [list $pin $related "$type $rf" "no $timed path from $related in the block"]
    continue
  }
  dict for {load value} [dict get $delays $item] {
    lappend records [list output $pin $related [expr {$corner eq "slow" ? "max" : "min"}] $rf $load $value]
  }
}

# Block figures for the views check
set out [open $work/block_timing.txt w]
puts $out "# sf_slice $mode $corner: block's own timing with the sign-off constraints, output load $output_load"
foreach record $records {
  puts $out [join $record \t]
}
foreach item $skipped {
  puts $out [join [concat skip $item] \t]
}
close $out
puts "views: $mode $corner: [llength $records] block figures, [llength $skipped] model arcs not compared,\
  in $work/block_timing.txt"

# ADJUSTED MODEL
# Setup and hold become the block's own (window less slack), and each
# clock-to-output and combinational table the block's own delay at that load,
# all rounded to 0.1 ps toward pessimism: up for setup, hold and the slow
# delays, down for the fast delays.
proc pessimistic {value direction} {
  if {$direction eq "up"} {
    return [format %.5f [expr {ceil($value * 10 - 1e-6) / 10.0}]]
  }
  return [format %.5f [expr {floor($value * 10 + 1e-6) / 10.0}]]
}
set targets [dict create]
foreach record $records {
  lassign $record kind pin related check rf a b
  if {$kind eq "input"} {
    set key [list $pin $related ${check}_rising ${rf}_constraint]
    set value [pessimistic [expr {$a - $b}] up]
    if {![dict exists $targets $key] || $value > [dict get $targets $key]} {
      dict set targets $key $value
    }
  }
}
# Between two loads of the table the top interpolates, so where the line
# through the neighbours misses the block's own delay at the constraints'
# load, both neighbours move by the difference.
set direction [expr {$corner eq "slow" ? "up" : "down"}]
set sign [expr {$corner eq "slow" ? 1 : -1}]
dict for {item by_load} $delays {
  lassign $item pin related type rf
  set index [dict get $arcs [list $pin $related $type]]
  set values {}
  foreach load $index {
    if {![dict exists $by_load $load]} {
      puts "views: $mode $corner: no block delay of $pin from $related at $load fF"
      exit 1
    }
    lappend values [pessimistic [dict get $by_load $load] $direction]
  }
  set low [lsearch -bisect -real $index $output_load]
  if {[lsearch -exact -real $index $output_load] < 0 && $low >= 0 && $low < [llength $index] - 1} {
    set high [expr {$low + 1}]
    set x0 [lindex $index $low]
    set x1 [lindex $index $high]
    set y0 [lindex $values $low]
    set y1 [lindex $values $high]
    set line [expr {$y0 + ($y1 - $y0) * ($output_load - $x0) / ($x1 - $x0)}]
    set miss [expr {$sign * ([dict get $by_load $output_load] - $line)}]
    if {$miss > 0} {
      lset values $low [pessimistic [expr {$y0 + $sign * $miss}] $direction]
      lset values $high [pessimistic [expr {$y1 + $sign * $miss}] $direction]
    }
  }
  dict set targets [list $pin $related $type cell_$rf] $values
}

set in [open $written]
set lines [split [read $in] \n]
close $in
set pin ""
set related ""
set type ""
set table ""
set moved 0
set changes {}
set kept {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  }
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
  if {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> group]} {
    set table $group
  }
  set key [list $pin $related $type $table]
  if {[dict exists $targets $key] && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]} {
    set old [lmap value [split $numbers ,] {string trim $value}]
    set new [dict get $targets $key]
    if {[llength $old] != [llength $new]} {
      puts "views: $mode $corner: $key has [llength $old] values in the model and [llength $new] from the block"
      exit 1
    }
    lappend changes [list {*}$key [lindex $old 0] [lindex $new 0]]
    set line "$head[join $new ,]$tail"
    incr moved
    dict unset targets $key
  }
  lappend kept $line
}
if {[dict size $targets] > 0} {
  puts "views: $mode $corner: [dict size $targets] block figures found no table in the model: [dict keys $targets]"
  exit 1
}
set text [join $kept \n]
set out [open $work/changes.txt w]
foreach change $changes {
  puts $out [join $change \t]
}
close $out
puts "views: $mode $corner: $moved tables moved to the block's own timing"

# NOTES
set notes "sf_slice in the $mode mode at the $corner corner ($process cell libraries), from the routed\
  database and SPEF with propagated clocks and source latency 0. Every setup, hold, clock-to-output and\
  reset-to-output arc that the block times is its own timing with the mode's sign-off constraints\
  (derates, a BUFx4_ASAP7_75t_L driving every input, the clock tree from that driver), rounded\
  toward pessimism: the [expr {$corner eq "slow" ? "late delays, for setup at the top" : "early delays, for hold at the top"}]."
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
if {![regexp -line -indices {^\s*comment\s*:\s*("")} $text -> quotes]} {
  puts "views: $mode $corner: no empty library comment in $written"
  exit 1
}
set text [string replace $text {*}$quotes "\"$notes\""]
file mkdir [file dirname $::env(SF_LIB)]
set out [open $::env(SF_LIB) w]
puts -nonewline $out $text
close $out
puts "views: $mode $corner: wrote $::env(SF_LIB) ($library)"

# ABSTRACT
if {[info exists ::env(SF_LEF)] && $::env(SF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(SF_LEF)
  puts "views: wrote $::env(SF_LEF)"
}
