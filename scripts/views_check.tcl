if {![info exists ::env(SF_VIEWS)] || ![file isdirectory $::env(SF_VIEWS)]} {
  puts "views_check: SF_VIEWS is not set to an existing directory"
  exit 1
}
set views $::env(SF_VIEWS)
set faults 0

proc fault {message} {
  global faults
  puts "views_check: FAIL $message"
  incr faults
}

proc contains {file pattern} {
  set in [open $file]
  set text [read $in 1000000]
  close $in
  return [regexp -line -- $pattern $text]
}

# FILES
set models {func_slow func_fast shift_slow shift_fast}
set expected {
  sf_slice.gds sf_slice.lef sf_slice.v sf_slice.spef
  constraints/sf_slice_func.sdc constraints/sf_slice_shift.sdc
  sf_slice_func.sdc sf_slice_shift.sdc
}
foreach model $models {
  lappend expected sf_slice_$model.lib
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

# SCAN CHAIN CLOCKS
# The chain of scan_in[i] and scan_out[i] runs on the clock that the shift
# constraints give their port delays.
set chain_clocks [dict create]
set sdc $views/sf_slice_shift.sdc
if {[file exists $sdc] && [file size $sdc] > 0} {
  set in [open $sdc]
  foreach line [split [read $in] \n] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{scan_(?:in|out)\[(\d+)\]\}\]$} \
           $line -> clock chain]} {
      dict lappend chain_clocks $chain $clock
    }
  }
  close $in
}
if {[dict size $chain_clocks] == 0} {
  fault "sf_slice_shift.sdc gives no scan_in or scan_out port a clock, so the scan arcs are not checked"
}
set scan_clocks {}
dict for {chain clocks} $chain_clocks {
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    fault "sf_slice_shift.sdc times the ports of chain $chain on [join $clocks { and }]"
  }
  dict set chain_clocks $chain [lindex $clocks 0]
  lappend scan_clocks [lindex $clocks 0]
}
set scan_clocks [lsort -unique $scan_clocks]

# TIMING MODELS
# Every model must name its own library and hold sf_slice with clk-to-output
# arcs and setup and hold checks against clk. The shift models must also give
# every scan_in[i] and scan_en setup and hold against its chain's clock, and
# every scan_out[i] a clock-to-output arc from it. OpenSTA compares the arcs of
# a cell it has read before with the new one and warns for every difference,
# which the counts below already cover.
suppress_message STA 1111
set readable {}
foreach model $models {
  set lib $views/sf_slice_$model.lib
  if {![file exists $lib] || [file size $lib] == 0} {
    continue
  }
  if {[catch {read_liberty $lib} message]} {
    fault "sf_slice_$model.lib does not read: $message"
    continue
  }
  if {[get_libs -quiet sf_slice_$model] eq ""} {
    fault "sf_slice_$model.lib does not name its library sf_slice_$model"
    continue
  }
  set cell [get_lib_cells -quiet sf_slice_$model/sf_slice]
  if {$cell eq ""} {
    fault "sf_slice_$model.lib has no cell sf_slice"
    continue
  }
  lappend readable $model

  set counts [dict create]
  set arcs [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from eq "NULL"} {
      continue
    }
    set clock [$from bus_name]
    set role [$arc_set role]
    dict incr counts "$clock $role"
    dict set arcs [list [[$arc_set to] name] $clock $role] 1
  }
  foreach clock {clk cfg_clk} {
    set line "views_check: sf_slice_$model.lib: $clock arcs"
    foreach {role label} {{Reg Clk to Q} {to outputs} setup setup hold hold} {
      set count 0
      if {[dict exists $counts "$clock $role"]} {
        set count [dict get $counts "$clock $role"]
      }
      append line " $count $label,"
      if {$clock eq "clk" && $count == 0} {
        fault "sf_slice_$model.lib has no $role arcs from clk"
      }
    }
    puts [string trimright $line ,]
  }

  if {![string match shift_* $model]} {
    continue
  }
  set missing 0
  foreach port [get_lib_pins -quiet "sf_slice_$model/sf_slice/scan_*"] {
    if {[regexp {^scan_(?:in|out)\[(\d+)\]$} [get_name $port] -> chain] && ![dict exists $chain_clocks $chain]} {
      fault "sf_slice_$model.lib: [get_name $port] has no clock in sf_slice_shift.sdc"
      incr missing
    }
  }
  dict for {chain clock} $chain_clocks {
    set checks [list [list scan_in\[$chain\] $clock setup] [list scan_in\[$chain\] $clock hold] \
                  [list scan_out\[$chain\] $clock {Reg Clk to Q}]]
    foreach other [lsearch -all -inline -exact -not $scan_clocks $clock] {
      foreach role {setup hold} {
        if {[dict exists $arcs [list scan_in\[$chain\] $other $role]]} {
          fault "sf_slice_$model.lib: scan_in\[$chain\] has a $role arc from $other, not only from $clock"
        }
      }
    }
    foreach check $checks {
      if {![dict exists $arcs $check]} {
        lassign $check pin from role
        set kind [dict get {setup setup hold hold {Reg Clk to Q} clock-to-output} $role]
        fault "sf_slice_$model.lib: $pin has no $kind arc from $from"
        incr missing
      }
    }
  }
  foreach clock $scan_clocks {
    foreach role {setup hold} {
      if {![dict exists $arcs [list scan_en $clock $role]]} {
        fault "sf_slice_$model.lib: scan_en has no $role arc from $clock"
        incr missing
      }
    }
  }
  if {$missing == 0 && [dict size $chain_clocks] > 0} {
    puts "views_check: sf_slice_$model.lib: [dict size $chain_clocks] chains with scan_in setup and hold,\
      scan_out clock-to-output and scan_en setup and hold on [join $scan_clocks { and }]"
  }
}

# ARC VALUES
# First value of every table (least load for delays) by pin, related pin and
# timing type, read from the text of each model that read above.
proc first_values {lib} {
  set found [dict create]
  set in [open $lib]
  set pin ""
  set related ""
  set key ""
  set table ""
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set key ""
      set table ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      set key [list $pin $related $type]
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
    } elseif {$key ne "" && $table ne "" && [regexp {^\s*values\("\s*([-0-9.eE+]+)} $line -> value]} {
      dict set found $key [string match *rise* $table] $value
      set table ""
    }
  }
  close $in
  return $found
}
set values [dict create]
foreach model $readable {
  dict set values $model [first_values $views/sf_slice_$model.lib]
  if {[dict size [dict get $values $model]] == 0} {
    fault "sf_slice_$model.lib: no timing values could be read"
  }
}

# SCAN PORT CHECKS
# Worst setup and hold, rise or fall, that the shift models give the scan
# inputs, for the record.
foreach model {shift_slow shift_fast} {
  if {![dict exists $values $model]} {
    continue
  }
  foreach pattern {scan_in* scan_en} {
    foreach clock $scan_clocks {
      set line ""
      foreach type {setup_rising hold_rising} {
        set worst ""
        dict for {key table} [dict get $values $model] {
          lassign $key pin related arc_type
          if {[string match $pattern $pin] && $related eq $clock && $arc_type eq $type} {
            foreach value [dict values $table] {
              if {$worst eq "" || $value > $worst} {
                set worst $value
              }
            }
          }
        }
        if {$worst ne ""} {
          append line [format " %s %.1f ps," [lindex [split $type _] 0] $worst]
        }
      }
      if {$line ne ""} {
        puts "views_check: sf_slice_$model.lib: [string trimright $pattern *] against $clock,[string trimright $line ,]"
      }
    }
  }
}

# CORNERS OF THE MODELS
# With both corners loaded in one session, the fast model takes the slow
# clock-to-output (99% to 100% of it on the routed block). In each mode every
# output's clock-to-output (rise, least load) must be under 80% of the slow
# model's. Models written one corner a session gave 63% at most.
foreach mode {func shift} {
  if {![dict exists $values ${mode}_slow] || ![dict exists $values ${mode}_fast]} {
    fault "clock-to-output of the $mode models not compared, because one of them did not read"
    continue
  }
  set slow [dict filter [dict get $values ${mode}_slow] script {key table} {
    expr {[lindex $key 2] eq "rising_edge" && [dict exists $table 1]}
  }]
  set fast [dict get $values ${mode}_fast]
  if {[dict size $slow] == 0} {
    fault "sf_slice_${mode}_slow.lib: no clock-to-output values"
    continue
  }
  set worst_ratio 0
  set worst_slow 0
  set worst_fast 0
  dict for {key table} $slow {
    set pin [lindex $key 0]
    set slow_delay [dict get $table 1]
    if {![dict exists $fast $key 1]} {
      fault "$pin has a clock-to-output arc in sf_slice_${mode}_slow.lib only"
      continue
    }
    set fast_delay [dict get $fast $key 1]
    if {$slow_delay > $worst_slow} {
      set worst_slow $slow_delay
      set worst_slow_pin $pin
    }
    if {$fast_delay > $worst_fast} {
      set worst_fast $fast_delay
      set worst_fast_pin $pin
    }
    set ratio [expr {$fast_delay / $slow_delay}]
    if {$ratio > $worst_ratio} {
      set worst_ratio $ratio
      set worst_pin $pin
    }
    if {$ratio >= 0.8} {
      fault [format "%s: fast clock-to-output %.1f ps is %.0f%% of the slow %.1f ps in the %s models" \
        $pin $fast_delay [expr {$ratio * 100}] $slow_delay $mode]
    }
  }
  if {$worst_ratio > 0} {
    puts [format "views_check: %s: fast clock-to-output at most %.0f%% of the slow (%s), over %d outputs" \
      $mode [expr {$worst_ratio * 100}] $worst_pin [dict size $slow]]
    puts [format "views_check: %s: worst clock-to-output %.1f ps slow (%s), %.1f ps fast (%s)" \
      $mode $worst_slow $worst_slow_pin $worst_fast $worst_fast_pin]
  }
}

if {$faults > 0} {
  puts "views_check: $faults faults"
  exit 1
}
puts "views_check: every view is present and the four timing models hold their arcs"
