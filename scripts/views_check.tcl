if {![info exists ::env(SF_VIEWS)] || ![file isdirectory $::env(SF_VIEWS)]} {
  puts "views_check: SF_VIEWS is not set to an existing directory"
  exit 1
}
set views $::env(SF_VIEWS)
set faults 0

proc fault {message} {
  global faults
  puts "views_check: $message"
  incr faults
}

proc contains {file pattern} {
  set in [open $file]
  set text [read $in 1000000]
  close $in
  return [regexp -line -- $pattern $text]
}

# FILES
set expected {
  sf_slice.gds sf_slice.lef sf_slice.v sf_slice.spef sf_slice_slow.lib sf_slice_fast.lib
  constraints/sf_slice_func.sdc constraints/sf_slice_shift.sdc
  sf_slice_func.sdc sf_slice_shift.sdc
}
foreach name $expected {
  if {![file exists $views/$name] || [file size $views/$name] == 0} {
    fault "$name is missing or empty"
  }
}

# CONTENTS
# The design name is looked for near the top of each file.
set headers {
  sf_slice.lef {^MACRO sf_slice$}
  sf_slice.v {^module sf_slice\M}
  sf_slice.spef {^\*DESIGN "sf_slice"$}
}
dict for {name pattern} $headers {
  if {[file exists $views/$name] && [file size $views/$name] > 0 && ![contains $views/$name $pattern]} {
    fault "$name does not describe sf_slice"
  }
}

# CONSTRAINT SOURCES
# Relative sources resolve from the views directory, as they do from the
# checkout.
foreach sdc [glob -nocomplain $views/constraints/*.sdc] {
  set in [open $sdc]
  foreach line [split [read $in] \n] {
    if {![regexp {^\s*source\s+(\S+)} $line -> target]} {
      continue
    }
    if {[file pathtype $target] ne "absolute"} {
      set target $views/$target
    }
    if {![file exists $target] || [file size $target] == 0} {
      fault "[file tail $sdc] sources $target, which is missing or empty"
    }
  }
  close $in
}

# STANDALONE CONSTRAINTS
# The SDC written for each mode sources nothing, creates both clocks, holds
# scan_en at the mode's value and references its port delays to a register's
# clock pin.
foreach {mode scan_en} {func 0 shift 1} {
  set sdc $views/sf_slice_$mode.sdc
  if {![file exists $sdc] || [file size $sdc] == 0} {
    continue
  }
  if {[contains $sdc {^\s*source\M}]} {
    fault "sf_slice_$mode.sdc sources another file"
  }
  foreach clock {clk cfg_clk} {
    if {![contains $sdc "^create_clock .*-name $clock\\M"]} {
      fault "sf_slice_$mode.sdc creates no clock $clock"
    }
  }
  if {![contains $sdc "^set_case_analysis $scan_en \\\[get_ports \\{scan_en\\}\\\]"]} {
    fault "sf_slice_$mode.sdc does not hold scan_en at $scan_en"
  }
  if {![contains $sdc {^set_input_delay .*-reference_pin}]} {
    fault "sf_slice_$mode.sdc has no input delay referenced to a register"
  }
}

# TIMING MODELS
# Every model must hold sf_slice with clk-to-output arcs and setup and hold
# checks against clk. OpenSTA compares the arcs of a cell it has read before
# with the new one and warns for every difference, which the counts below
# already cover.
suppress_message STA 1111
foreach corner {slow fast} {
  set lib $views/sf_slice_$corner.lib
  if {![file exists $lib] || [file size $lib] == 0} {
    continue
  }
  if {[catch {read_liberty $lib} message]} {
    fault "sf_slice_$corner.lib does not read: $message"
    continue
  }
  set cell [get_lib_cells -quiet sf_slice_$corner/sf_slice]
  if {$cell eq ""} {
    fault "sf_slice_$corner.lib has no cell sf_slice"
    continue
  }
  set counts [dict create "Reg Clk to Q" 0 setup 0 hold 0]
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from eq "NULL" || [$from bus_name] ne "clk"} {
      continue
    }
    set role [$arc_set role]
    if {[dict exists $counts $role]} {
      dict incr counts $role
    }
  }
  puts "views_check: sf_slice_$corner.lib: clk arcs [dict get $counts {Reg Clk to Q}] to outputs,\
    [dict get $counts setup] setup, [dict get $counts hold] hold"
  dict for {role count} $counts {
    if {$count == 0} {
      fault "sf_slice_$corner.lib has no $role arcs from clk"
    }
  }
}

# CORNERS OF THE MODELS
# With both corners loaded in one session, the fast model takes the slow
# clock-to-output (99% to 100% of it on the routed block). Every output's
# clock-to-output (rise, least load) must be under 80% of the slow model's;
# models written one corner a session gave 63% at most.
proc clock_to_output {lib} {
  set found [dict create]
  set in [open $lib]
  set pin ""
  set related ""
  set want 0
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
      set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*cell_rise\(} $line]} {
      set want [expr {$related eq "clk"}]
    } elseif {$want && [regexp {^\s*values\("\s*([-0-9.eE+]+)} $line -> value]} {
      dict set found $pin $value
      set want 0
    }
  }
  close $in
  return $found
}
set slow_lib $views/sf_slice_slow.lib
set fast_lib $views/sf_slice_fast.lib
if {[file exists $slow_lib] && [file exists $fast_lib]} {
  set slow [clock_to_output $slow_lib]
  set fast [clock_to_output $fast_lib]
  if {[dict size $slow] == 0 || [dict size $slow] != [dict size $fast]} {
    fault "clock-to-output arcs: [dict size $slow] in the slow model, [dict size $fast] in the fast one"
  }
  set worst_ratio 0
  dict for {pin slow_delay} $slow {
    if {![dict exists $fast $pin]} {
      fault "$pin has a clock-to-output arc in the slow model only"
      continue
    }
    set ratio [expr {[dict get $fast $pin] / $slow_delay}]
    if {$ratio > $worst_ratio} {
      set worst_ratio $ratio
      set worst_pin $pin
    }
    if {$ratio >= 0.8} {
      fault [format "%s: fast clock-to-output %.1f ps is %.0f%% of the slow %.1f ps" \
        $pin [dict get $fast $pin] [expr {$ratio * 100}] $slow_delay]
    }
  }
  if {$worst_ratio > 0} {
    puts [format "views_check: fast clock-to-output at most %.0f%% of the slow (%s), over %d outputs" \
      [expr {$worst_ratio * 100}] $worst_pin [dict size $slow]]
  }
}

if {$faults > 0} {
  puts "views_check: $faults faults"
  exit 1
}
puts "views_check: every view is present and both timing models hold the clk arcs"
