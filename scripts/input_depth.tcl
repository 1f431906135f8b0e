foreach name {SF_DB SF_SPEF SF_SDC SF_SLOW_LIB SF_FAST_LIB SF_FAST_TIMING} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "input_depth: $name is not set to an existing file"
    exit 1
  }
}
foreach name {SF_TABLE SF_RUN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "input_depth: $name is not set"
    exit 1
  }
}

# TIMING MODELS
# Setup, hold and capacitance of every input pin in a model from views.tcl. The reader
# takes only the group and attribute forms that the writer uses and stops on
# any other line, so that a changed model cannot drop an arc unseen.
proc model_setup {path} {
  set in [open $path]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  set stack {}
  set pin ""
  set related ""
  set type ""
  set values {}
  set setups [dict create]
  set holds [dict create]
  set capacitances [dict create]
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match "/\\**" $line]} {
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group argument]} {
      lappend stack $group
      switch $group {
        pin { set pin $argument }
        timing {
          set related ""
          set type ""
          set values {}
        }
      }
      continue
    }
    if {$line eq "\}"} {
      if {[llength $stack] == 0} {
        puts "input_depth: $path:$number: a closing brace with no open group"
        exit 1
      }
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {$group eq "timing" && $type in {setup_rising hold_rising}} {
        if {[llength $values] == 0} {
          puts "input_depth: $path: $type arc of $pin without values"
          exit 1
        }
        set worst [tcl::mathfunc::max {*}$values]
        if {$type eq "setup_rising"} {
          if {[dict exists $setups $pin]} {
            set worst [expr {max($worst, [lindex [dict get $setups $pin] 0])}]
          }
          dict set setups $pin [list $worst $related]
        } else {
          dict set holds $pin $related $worst
        }
      }
      if {$group eq "pin"} {
        set pin ""
      }
      continue
    }
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;?$} $line -> attribute value]} {
      switch $attribute {
        related_pin { set related $value }
        timing_type { set type $value }
        capacitance {
          if {[lindex $stack end] eq "pin"} {
            dict set capacitances $pin $value
          }
        }
      }
      continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> attribute value]} {
      if {$attribute eq "values" && [lindex $stack end] in {rise_constraint fall_constraint}} {
        foreach number_text [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $value] {
          lappend values $number_text
        }
      }
      continue
    }
    puts "input_depth: $path:$number: cannot parse '$line'"
    exit 1
  }
  if {[llength $stack] != 0} {
    puts "input_depth: $path ends inside [lindex $stack end]"
    exit 1
  }
  if {[dict size $setups] == 0} {
    puts "input_depth: $path has no setup arc"
    exit 1
  }
  return [list $setups $holds $capacitances]
}

lassign [model_setup $::env(SF_SLOW_LIB)] slow_setup - slow_capacitance
lassign [model_setup $::env(SF_FAST_LIB)] fast_setup fast_hold
set fast_values {}
dict for {pin by_clock} $fast_hold {
  lappend fast_values {*}[dict values $by_clock]
}
if {[llength $fast_values] == 0} {
  puts "input_depth: $::env(SF_FAST_LIB) has no hold arc"
  exit 1
}

# Block's own hold at FF, as views.tcl timed it for the fast func model:
# the window that the budget leaves and the slack, for each edge.
set fast_block [dict create]
set in [open $::env(SF_FAST_TIMING)]
foreach line [split [read $in] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "input" && [lindex $fields 3] eq "hold"} {
    if {[llength $fields] != 8} {
      puts "input_depth: $::env(SF_FAST_TIMING): cannot parse '$line'"
      exit 1
    }
    lassign $fields - pin clock - rf window slack
    dict lappend fast_block $pin [list $clock $window $slack]
  }
}
close $in
if {[dict size $fast_block] == 0} {
  puts "input_depth: $::env(SF_FAST_TIMING) holds no hold figure"
  exit 1
}
puts "input_depth: [dict size $slow_setup] setup arcs in the slow model, [dict size $fast_setup] in the fast"

# LIBRARIES AND DESIGN
set corner slow
source [file join [file dirname [info script]] views_libs.tcl]
read_db $::env(SF_DB)
read_spef $::env(SF_SPEF)
read_sdc $::env(SF_SDC)

# CELL CLASSES
proc cell_class {master} {
  if {[$master isBlock]} {
    return macro
  }
  set name [$master getName]
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC_DFF)} $name]} {
    return sequential
  }
  if {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
    return buffer
  }
  if {[regexp {^(TIE|FILL|DECAP|TAP)} $name]} {
    return other
  }
  return logic
}

# Register names grouped over their bit and generate indices
proc register_group {name} {
  set name [string map {\\ ""} $name]
  regsub {\$_.*$} $name "" name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# STRUCTURAL CONES
# For each net, the deepest logic level to every endpoint group it reaches.
# Buffers and inverters count no level.
set reach_memo [dict create]
set reach_busy [dict create]

proc reach {net} {
  global reach_memo reach_busy
  set id [$net getId]
  if {[dict exists $reach_memo $id]} {
    return [dict get $reach_memo $id]
  }
  if {[dict exists $reach_busy $id]} {
    puts "input_depth: combinational loop through net [$net getName]"
    exit 1
  }
  dict set reach_busy $id 1
  set found [dict create]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set found "port [$bterm getName]" 0
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    switch [cell_class $master] {
      macro {
        set label "[register_group [$inst getName]] ([$master getName] $pin)"
        if {![dict exists $found $label]} {
          dict set found $label 0
        }
      }
      sequential {
        set label [register_group [$inst getName]]
        if {$pin ni {D SI}} {
          append label " ($pin)"
        }
        if {![dict exists $found $label]} {
          dict set found $label 0
        }
      }
      buffer -
      logic {
        set weight [expr {[cell_class $master] eq "logic" ? 1 : 0}]
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          dict for {label depth} [reach [$output getNet]] {
            set depth [expr {$depth + $weight}]
            if {![dict exists $found $label] || [dict get $found $label] < $depth} {
              dict set found $label $depth
            }
          }
        }
      }
      other {
        puts "input_depth: net [$net getName] drives [$master getName]"
        exit 1
      }
    }
  }
  dict unset reach_busy $id
  dict set reach_memo $id $found
  return $found
}

# PORTS
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  lappend inputs [$bterm getName]
}
if {[llength $inputs] == 0} {
  puts "input_depth: the database has no input port"
  exit 1
}

# Timed worst path from each port at this corner
proc timed_path {port} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set levels 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr levels
    }
  }
  set first [lindex [get_property $end points] 0]
  return [list [get_property $end slack] [get_full_name [get_property $end endpoint]] $levels \
            [get_property $first arrival]]
}

# BUDGETS
# Setup uncertainty of each clock and the outside share (input delay) of
# each port, as written in the standalone SDC.
set uncertainty [dict create]
set input_delay [dict create]
set input_clock [dict create]
set in [open $::env(SF_SDC)]
foreach line [split [read $in] \n] {
  if {[regexp {^set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+\{?(\w+)\}?\s*$} $line -> value clock]} {
    dict set uncertainty $clock $value
  }
  if {[regexp {^set_input_delay\s+([-0-9.]+)\s+-clock\s+\[get_clocks \{(\w+)\}\]\s+-max\s.*\[get_ports \{([^\}]+)\}\]\s*$} \
         $line -> value clock names]} {
    foreach name $names {
      dict set input_delay $name $value
      dict set input_clock $name $clock
    }
  }
}
close $in
if {[dict size $uncertainty] == 0 || [dict size $input_delay] == 0} {
  puts "input_depth: $::env(SF_SDC) gives no setup uncertainty or no maximum input delay"
  exit 1
}
set reference_arrival [dict create]

# PER PORT
set records {}
foreach port [lsort -dictionary $inputs] {
  set net [[$block findBTerm $port] getNet]
  set cone {}
  if {$net ne "NULL"} {
    set cone [reach $net]
  }
  set depth 0
  set through [dict create]
  dict for {label levels} $cone {
    set depth [expr {max($depth, $levels)}]
    if {$levels > 0} {
      dict set through $label $levels
    }
  }

  set slow ""
  set fast ""
  set clock ""
  if {[dict exists $slow_setup $port]} {
    lassign [dict get $slow_setup $port] slow clock
  }
  if {[dict exists $fast_setup $port]} {
    set fast [lindex [dict get $fast_setup $port] 0]
  }
  if {($slow eq "") != ($fast eq "")} {
    puts "input_depth: $port has a setup arc in one model only"
    exit 1
  }

  set slack ""
  set margin ""
  set endpoint "-"
  set timed_levels "-"
  set timed [timed_path $port]
  if {$timed ne ""} {
    lassign $timed slack endpoint timed_levels arrival
    # Asynchronous inputs have no input delay, so only their slack is given.
    if {$clock ne "" && [dict exists $input_delay $port]} {
      if {![dict exists $uncertainty $clock]} {
        puts "input_depth: no setup uncertainty for $clock in $::env(SF_SDC)"
        exit 1
      }
      set period [get_property [get_clocks $clock] period]
      set margin [expr {$period - [dict get $uncertainty $clock] - $arrival - $slow}]
      dict lappend reference_arrival $clock [expr {$arrival - [dict get $input_delay $port]}]
    }
  }
  set budget [expr {[dict exists $input_delay $port] ? [dict get $input_delay $port] : ""}]
  if {[string match "*rst_n" $port]} {
    set clock "async"
  } elseif {$clock eq "" && [dict exists $input_clock $port]} {
    set clock [dict get $input_clock $port]
  }
  if {[dict size $cone] > 0 && $slow eq "" && $port ne "scan_en"} {
    puts "input_depth: $port has a load but no setup arc in the models"
    exit 1
  }

  set capacitance ""
  if {[dict exists $slow_capacitance $port]} {
    set capacitance [dict get $slow_capacitance $port]
  }
  set hold_fast ""
  set hold_slack ""
  set hold_margin ""
  if {[dict exists $fast_block $port]} {
    foreach entry [dict get $fast_block $port] {
      lassign $entry hold_clock window value
      if {![dict exists $fast_hold $port $hold_clock]} {
        puts "input_depth: the block times hold of $port against $hold_clock, and the fast model has no such arc"
        exit 1
      }
      set model_hold [dict get $fast_hold $port $hold_clock]
      set hold_fast [expr {$hold_fast eq "" ? $model_hold : max($hold_fast, $model_hold)}]
      set hold_slack [expr {$hold_slack eq "" ? $value : min($hold_slack, $value)}]
      set model_margin [expr {$window - $model_hold}]
      set hold_margin [expr {$hold_margin eq "" ? $model_margin : min($hold_margin, $model_margin)}]
    }
  }

  set kind [expr {[dict size $cone] == 0 ? "unloaded" : "loaded"}]
  set bus $port
  set bit ""
  regexp {^(\w+)\[([0-9]+)\]$} $port -> bus bit
  lappend records [list $bus $bit $kind $depth $through $slow $fast $clock $slack $margin $budget \
                     $capacitance $hold_fast $hold_slack $hold_margin]
  puts [format "input_depth: %-16s depth %2d, setup %s / %s, slack %s over %s levels to %s, margin %s" \
          $port $depth [expr {$slow eq "" ? "-" : [format %.1f $slow]}] [expr {$fast eq "" ? "-" : [format %.1f $fast]}] \
          [expr {$slack eq "" ? "-" : [format %.1f $slack]}] $timed_levels $endpoint \
          [expr {$margin eq "" ? "-" : [format %.1f $margin]}]]
}

# GROUPS
# One row per bus, and a row of its own for the bits that drive nothing.
proc bit_ranges {bus bits} {
  if {[lindex $bits 0] eq ""} {
    return $bus
  }
  set bits [lsort -integer -decreasing $bits]
  set ranges {}
  set high [lindex $bits 0]
  set low $high
  foreach bit [lrange $bits 1 end] {
    if {$bit == $low - 1} {
      set low $bit
      continue
    }
    lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
    set high $bit
    set low $bit
  }
  lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
  return "$bus\[[join $ranges ,]\]"
}

proc span {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [expr {$low == $high ? $low : "$low to $high"}]
}

proc figure {values pick} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {[llength $values] == 0} {
    return ""
  }
  return [format %.1f [tcl::mathfunc::$pick {*}$values]]
}

set order {rst_n req_ slice_id binv_ cfg_rst_n cfg_ scan_}
proc interface_rank {bus} {
  set rank 0
  foreach prefix $::order {
    if {[string match "$prefix*" $bus]} {
      return $rank
    }
    incr rank
  }
  return $rank
}

set groups [dict create]
foreach record $records {
  lassign $record bus bit kind - - - - clock
  dict lappend groups [list $bus $kind $clock] $record
}
set keys [lsort -command {apply {{a b} {
  set rank [expr {[interface_rank [lindex $a 0]] - [interface_rank [lindex $b 0]]}]
  if {$rank != 0} { return $rank }
  set name [string compare [lindex $a 0] [lindex $b 0]]
  if {$name != 0} { return $name }
  set kind [string compare [lindex $a 1] [lindex $b 1]]
  if {$kind != 0} { return $kind }
  return [string compare [lindex $a 2] [lindex $b 2]]
}}} [dict keys $groups]]

set depth_rows {}
set reach_rows {}
foreach key $keys {
  set members [dict get $groups $key]
  lassign $key bus kind
  set bits {}
  set budgets {}
  set depths {}
  set slows {}
  set fasts {}
  set slacks {}
  set margins {}
  set capacitances {}
  set hold_fasts {}
  set hold_slacks {}
  set hold_margins {}
  set clocks {}
  set through [dict create]
  foreach record $members {
    lassign $record - bit - depth reached slow fast clock slack margin budget capacitance hold_fast hold_slack hold_margin
    lappend capacitances $capacitance
    lappend hold_fasts $hold_fast
    lappend hold_slacks $hold_slack
    lappend hold_margins $hold_margin
    lappend bits $bit
    lappend budgets $budget
    lappend depths $depth
    lappend slows $slow
    lappend fasts $fast
    lappend slacks $slack
    lappend margins $margin
    if {$clock ne "" && $clock ni $clocks} {
      lappend clocks $clock
    }
    dict for {label levels} $reached {
      if {![dict exists $through $label] || [dict get $through $label] < $levels} {
        dict set through $label $levels
      }
    }
  }
  set name "``[bit_ranges $bus $bits]``"
  if {$kind eq "unloaded"} {
    lappend depth_rows [list $name "" "no load" "" [figure $capacitances max] "" "" "" "" "" "" ""]
    continue
  }
  set slow [figure $slows max]
  set fast [figure $fasts max]
  set budget [figure $budgets max]
  set hold [figure $hold_fasts max]
  lappend depth_rows [list $name [join $clocks ", "] [span $depths] [expr {$budget eq "" ? "none" : [format %.0f $budget]}] \
                        [figure $capacitances max] \
                        [expr {$slow eq "" ? "no arc" : $slow}] [expr {$fast eq "" ? "no arc" : $fast}] \
                        [expr {[figure $slacks min] eq "" ? "not timed" : [figure $slacks min]}] \
                        [figure $margins min] [expr {$hold eq "" ? "not timed" : $hold}] \
                        [figure $hold_slacks min] [figure $hold_margins min]]
  if {[dict size $through] > 0} {
    set labels {}
    foreach {label levels} [lsort -stride 2 -index 1 -integer -decreasing $through] {
      lappend labels "``$label`` ($levels)"
    }
    lappend reach_rows [list $name $labels]
  }
}

# TABLES
# The last column of a wrapped table holds a list, packed into lines.
proc rst_table {header rows wrap} {
  set columns [llength $header]
  set widths {}
  for {set column 0} {$column < $columns} {incr column} {
    set width [string length [lindex $header $column]]
    foreach row $rows {
      set cell [lindex $row $column]
      if {$column == $columns - 1 && $wrap > 0} {
        set cell [join $cell ", "]
      }
      set width [expr {max($width, [string length $cell])}]
    }
    if {$column == $columns - 1 && $wrap > 0} {
      set width [expr {min($width, $wrap)}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  set first_row 1
  foreach row [concat [list $header] $rows] {
    set last [lindex $row end]
    if {$wrap > 0 && !$first_row} {
      set pieces {}
      set piece ""
      foreach item $last {
        if {$piece ne "" && [string length "$piece $item,"] > [lindex $widths end]} {
          lappend pieces "$piece,"
          set piece $item
        } else {
          set piece [string trim "$piece, $item" ", "]
        }
      }
      lappend pieces $piece
    } else {
      set pieces [list $last]
    }
    set first_line 1
    foreach piece $pieces {
      set text {}
      for {set column 0} {$column < $columns - 1} {incr column} {
        set cell [expr {$first_line ? [lindex $row $column] : ""}]
        lappend text [format "%-*s" [lindex $widths $column] $cell]
      }
      lappend text $piece
      lappend lines [string trimright [join $text "  "]]
      set first_line 0
    }
    if {$first_row} {
      lappend lines $rule
      set first_row 0
    }
  }
  lappend lines $rule
  return $lines
}

set arrivals {}
dict for {clock values} $reference_arrival {
  lappend arrivals [format "%.1f ps for %s" [tcl::mathfunc::max {*}$values] $clock]
}

set out [open $::env(SF_TABLE) w]
puts $out ".. Generated by scripts/input_depth.tcl from $::env(SF_RUN). Do not edit by hand."
puts $out ""
puts $out [join [rst_table {Ports Clock {Logic depth} {Input delay (ps)} {Capacitance SS (fF)} {Setup SS (ps)} \
                              {Setup FF (ps)} {Slack SS (ps)} {Model margin SS (ps)} {Hold FF (ps)} \
                              {Hold slack FF (ps)} {Model hold margin FF (ps)}} $depth_rows 0] \n]
puts $out ""
puts $out "Input delays count from the reference register's clock arrival at SS, [join $arrivals { and }]."
puts $out ""
puts $out "Register groups reached through logic, with the deepest level into each:"
puts $out ""
puts $out [join [rst_table {Ports {Reached through logic}} $reach_rows 72] \n]
close $out
puts "input_depth: wrote $::env(SF_TABLE), [llength $records] input ports in [llength $depth_rows] rows"
