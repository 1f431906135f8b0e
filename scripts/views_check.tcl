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

if {$faults > 0} {
  puts "views_check: $faults faults"
  exit 1
}
puts "views_check: every view is present and both timing models hold the clk arcs"
