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

# MODEL TABLES
# Every table of a model with its load index, and the capacitance of each pin
proc model_tables {lib} {
  set tables [dict create]
  set pins [dict create]
  set in [open $lib]
  set pin ""
  set related ""
  set type ""
  set table ""
  set index {}
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
      continue
    }
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      dict set pins $pin [dict create direction "" capacitance "" clock false]
      continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      continue
    }
    if {$pin ne "" && [regexp {^\s*(direction|capacitance|clock)\s*:\s*([^;]+);} $line -> attribute value]} {
      if {![dict exists $pins $pin $attribute] || [dict get $pins $pin $attribute] in {"" false}} {
        dict set pins $pin $attribute [string trim $value]
      }
    }
    regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\((\w+)\)} \
           $line -> table template]} {
      set scalar [expr {$template eq "scalar"}]
      set index {}
      continue
    }
    if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
      set index [lmap value [split $numbers ,] {string trim $value}]
      continue
    }
    if {[regexp {^\s*values\("([^"]+)"\)} $line -> numbers]} {
      set values [lmap value [split $numbers ,] {string trim $value}]
      if {$scalar ? [llength $values] != 1 : [llength $values] != [llength $index]} {
        close $in
        return -code error "$pin $related $type $table has [llength $values] values for [llength $index] loads"
      }
      dict set tables [list $pin $related $type $table] [list $index $values]
    }
  }
  close $in
  return [list $tables $pins]
}

# Table value at a load, by linear interpolation between the two nearest
# index points, or by extrapolation from the end pair.
proc table_at {entry load} {
  lassign $entry index values
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 1}]
  set low 0
  while {$low < $last - 1 && $load > [lindex $index [expr {$low + 1}]]} {
    incr low
  }
  set high [expr {$low + 1}]
  set x0 [lindex $index $low]
  set x1 [lindex $index $high]
  set y0 [lindex $values $low]
  set y1 [lindex $values $high]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set tables [dict create]
set pin_attributes [dict create]
foreach model $readable {
  if {[catch {model_tables $views/sf_slice_$model.lib} result]} {
    fault "sf_slice_$model.lib: $result"
    continue
  }
  dict set tables $model [lindex $result 0]
  dict set pin_attributes $model [lindex $result 1]
}

# INPUT CAPACITANCE
# The slow models give every signal input at most 4 fF, so that one buffer
# at the top can drive each pin. Clock inputs are reported only.
set input_limit 4.0
foreach model {func_slow shift_slow} {
  if {![dict exists $pin_attributes $model]} {
    fault "input capacitance of sf_slice_$model.lib not checked, because the model did not read"
    continue
  }
  set over 0
  set worst 0
  set worst_pin ""
  dict for {pin attributes} [dict get $pin_attributes $model] {
    if {[dict get $attributes direction] ne "input"} {
      continue
    }
    set capacitance [dict get $attributes capacitance]
    if {![string is double -strict $capacitance]} {
      fault "sf_slice_$model.lib: input $pin has no capacitance"
      continue
    }
    if {[dict get $attributes clock] eq "true"} {
      puts [format "views_check: sf_slice_%s.lib: clock input %s %.2f fF" $model $pin $capacitance]
      continue
    }
    if {$capacitance > $worst} {
      set worst $capacitance
      set worst_pin $pin
    }
    if {$capacitance > $input_limit} {
      fault [format "sf_slice_%s.lib: input %s has %.2f fF, over %.1f fF" $model $pin $capacitance $input_limit]
      incr over
    }
  }
  puts [format "views_check: sf_slice_%s.lib: %d signal inputs over %.1f fF, largest %.2f fF (%s)" \
          $model $over $input_limit $worst $worst_pin]
}

# MODELS AGAINST THE BLOCK
# The block's own timing of every port, from the same database and sign-off
# constraints (views.tcl, one file for each model). An input's model margin
# is the window that the budget leaves less the model's setup or hold; it
# must not exceed the block's own slack by more than 1 ps. The slow model's
# clock-to-output and reset-to-output delays must not be below the block's
# late ones, and the fast model's not above its early ones, by more than
# 1 ps, at every load of the tables.
set tolerance 1.0
if {![info exists ::env(SF_BLOCK_TIMING)] || ![file isdirectory $::env(SF_BLOCK_TIMING)]} {
  fault "SF_BLOCK_TIMING is not set to the folder of the block's own timing, so no model is compared with the block"
} else {
  foreach model $models {
    set file $::env(SF_BLOCK_TIMING)/$model/block_timing.txt
    if {![dict exists $tables $model]} {
      fault "sf_slice_$model.lib not compared with the block, because it did not read"
      continue
    }
    if {![file exists $file]} {
      fault "no block timing for $model ($file)"
      continue
    }
    set model_tables [dict get $tables $model]
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    set inputs [dict create]
    set outputs [dict create]
    set skipped [dict create]
    set seen [dict create]
    set compared 0
    foreach line $lines {
      if {$line eq "" || [string match "#*" $line]} {
        continue
      }
      set fields [split $line \t]
      switch [lindex $fields 0] {
        input {
          if {[llength $fields] != 8} {
            fault "$file: cannot parse '$line'"
            continue
          }
          lassign $fields - pin related check rf window slack endpoint
          set key [list $pin $related ${check}_rising ${rf}_constraint]
          dict set seen [lrange $key 0 2] 1
          if {![dict exists $model_tables $key]} {
            fault "sf_slice_$model.lib: $pin has no $check arc against $related, which the block times"
            continue
          }
          set margin [expr {$window - [table_at [dict get $model_tables $key] 0]}]
          set bus [regsub {\[\d+\]$} $pin ""]
          set group [list $bus $related $check]
          set over [expr {$margin - $slack}]
          incr compared
          if {![dict exists $inputs $group] || $over > [lindex [dict get $inputs $group] 0]} {
            dict set inputs $group [list $over $margin $slack $pin $rf [expr {[dict exists $inputs $group] ? [lindex [dict get $inputs $group] 5] : {}}]]
          }
          if {$over > $tolerance} {
            set list [lindex [dict get $inputs $group] 5]
            dict set inputs $group [lreplace [dict get $inputs $group] 5 5 [lsort -unique [concat $list [list $pin]]]]
          }
        }
        output {
          if {[llength $fields] != 7} {
            fault "$file: cannot parse '$line'"
            continue
          }
          lassign $fields - pin related bound rf load delay
          set type [expr {[string match *clk $related] ? "rising_edge" : "combinational"}]
          set key [list $pin $related $type cell_$rf]
          dict set seen [lrange $key 0 2] 1
          if {![dict exists $model_tables $key]} {
            fault "sf_slice_$model.lib: $pin has no $type arc from $related, which the block times"
            continue
          }
          set value [table_at [dict get $model_tables $key] $load]
          set over [expr {$bound eq "max" ? $delay - $value : $value - $delay}]
          set bus [regsub {\[\d+\]$} $pin ""]
          set group [list $bus $related $bound]
          incr compared
          if {![dict exists $outputs $group] || $over > [lindex [dict get $outputs $group] 0]} {
            dict set outputs $group [list $over $value $delay $pin $rf $load [expr {[dict exists $outputs $group] ? [lindex [dict get $outputs $group] 6] : {}}]]
          }
          if {$over > $tolerance} {
            set list [lindex [dict get $outputs $group] 6]
            dict set outputs $group [lreplace [dict get $outputs $group] 6 6 [lsort -unique [concat $list [list $pin]]]]
          }
        }
        skip {
          if {[llength $fields] != 5} {
            fault "$file: cannot parse '$line'"
            continue
          }
          lassign $fields - pin related type reason
          dict set seen [list $pin $related [lindex $type 0]] 1
          set text [expr {$related eq "" ? "$pin [lindex $type 0]" : "$pin [lindex $type 0] $related"}]
          if {![dict exists $skipped $reason] || $text ni [dict get $skipped $reason]} {
            dict lappend skipped $reason $text
          }
        }
        default {
          fault "$file: cannot parse '$line'"
        }
      }
    }

    # Every arc of the model is either compared or listed with its reason.
    dict for {key entry} $model_tables {
      lassign $key pin related type
      if {$type in {setup_rising hold_rising rising_edge combinational setup_falling hold_falling falling_edge}
          && ![dict exists $seen [list $pin $related $type]]} {
        fault "sf_slice_$model.lib: the $type arc of $pin from $related has no block figure"
        dict set seen [list $pin $related $type] 1
      }
    }

    set worst ""
    dict for {group entry} $inputs {
      lassign $group bus related check
      lassign $entry over margin slack pin rf optimistic
      puts [format "port: %s %s %s against %s: model margin %.1f ps, block slack %.1f ps (%s %s)" \
              $model $bus $check $related $margin $slack $pin $rf]
      if {$worst eq "" || $over > [lindex $worst 0]} {
        set worst [list $over "$pin $check against $related"]
      }
      if {[llength $optimistic] > 0} {
        fault [format "sf_slice_%s.lib: %s %s against %s: model margin %.1f ps, block slack %.1f ps (%s %s), %.1f ps optimistic; %d pins over %.0f ps" \
                 $model $bus $check $related $margin $slack $pin $rf $over [llength $optimistic] $tolerance]
      }
    }
    dict for {group entry} $outputs {
      lassign $group bus related bound
      lassign $entry over value delay pin rf load optimistic
      puts [format "port: %s %s from %s: model %.1f ps, block %s %.1f ps (%s %s at %g fF)" \
              $model $bus $related $value $bound $delay $pin $rf $load]
      if {$worst eq "" || $over > [lindex $worst 0]} {
        set worst [list $over "$pin from $related"]
      }
      if {[llength $optimistic] > 0} {
        set word [expr {$bound eq "max" ? "late" : "early"}]
        fault [format "sf_slice_%s.lib: %s from %s: model %.1f ps, block's %s %.1f ps (%s %s at %g fF), %.1f ps optimistic; %d pins over %.0f ps" \
                 $model $bus $related $value $word $delay $pin $rf $load $over [llength $optimistic] $tolerance]
      }
    }
    set not_compared {}
    dict for {reason items} $skipped {
      lappend not_compared "[llength $items] $reason ([join $items {, }])"
    }
    if {$worst ne ""} {
      puts [format "views_check: sf_slice_%s.lib: %d port figures compared with the block, largest excess of model margin over block slack %.1f ps (%s)" \
              $model $compared [lindex $worst 0] [lindex $worst 1]]
    } else {
      fault "sf_slice_$model.lib: no port figure compared with the block"
    }
    if {[llength $not_compared] > 0} {
      puts "views_check: sf_slice_$model.lib: not compared: [join $not_compared {; }]"
    }
  }
}

if {$faults > 0} {
  puts "views_check: $faults faults"
  exit 1
}
puts "views_check: every view is present, the four timing models hold their arcs, and no model is more\
  optimistic than the block's own timing by more than $tolerance ps"
