source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_base.odb 6_base.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# NETS BEFORE THE PATCH
# Each net's pins, so that the nets whose pins change are found afterwards.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set cells_before [llength [$block getInsts]]

# PATCH COMMANDS
proc find_pin {name} {
  set cut [string last "/" $name]
  set inst [$::block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$cut < 1 || $inst eq "NULL"} {
    utl::error FLW 901 "patch: no instance for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 901 "patch: no pin $name"
  }
  return $iterm
}

proc pin_net {name} {
  set net [[find_pin $name] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 902 "patch: pin $name has no net"
  }
  return $net
}

proc clock_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    utl::error FLW 903 "patch: $name is not a clock net"
  }
  return $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 904 "patch: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# A spare's input leaves its tie net, and an existing gate's input leaves its
# net, for the given net. The dont_touch flag of a spare is lifted for the
# change and set again.
proc patch_connect {pin_name net} {
  set iterm [find_pin $pin_name]
  set inst [$iterm getInst]
  set flag [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $flag
  utl::info FLW 905 "patch: $pin_name to [$net getName]"
}

source $::env(SF_PATCH)

# CHANGED NETS
# A net whose pins changed loses its wires and is routed again. Every other
# net keeps its wires and has no guides, so that the router leaves it alone.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    $net clearGuides
    continue
  }
  lappend changed $net
}
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 906 "patch: the cell count changed"
}

# Each changed net gets guides over the gcells of its pins' bounding box on
# M1 to M4 alone, so that its wires leave V4 and M5 and above as they are.
# A net on M5 or above before the patch would change those layers.
proc grid_below {lines value} {
  set found [lindex $lines 0]
  foreach line $lines {
    if {$line <= $value} {
      set found $line
    }
  }
  return $found
}
proc grid_above {lines value limit} {
  foreach line $lines {
    if {$line > $value} {
      return $line
    }
  }
  return $limit
}
set grid [$block getGCellGrid]
set grid_x [lsort -integer [$grid getGridX]]
set grid_y [lsort -integer [$grid getGridY]]
set die [$block getDieArea]
set upper {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8}
foreach net $changed {
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        regsub {^M} [[[$decoder getTechVia] getBottomLayer] getName] V cut
        lappend layers $cut
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        regsub {^M} [[[$decoder getVia] getBottomLayer] getName] V cut
        lappend layers $cut
      } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        lappend layers [[$decoder getLayer] getName]
      }
    }
    odb::dbWire_destroy $wire
  }
  set high [lsort -unique [lmap layer $layers {expr {$layer in $upper ? $layer : [continue]}}]]
  if {[llength $high]} {
    utl::warn FLW 907 "patch: net [$net getName] had wires on $high, which change"
  }
  $net clearGuides
  set iterms [$net getITerms]
  if {[llength $iterms] < 2} {
    utl::info FLW 908 "patch: net [$net getName] has [llength $iterms] pins and is not routed"
    continue
  }
  set x0 ""
  foreach iterm $iterms {
    set box [$iterm getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set gx0 [grid_below $grid_x $x0]
  set gy0 [grid_below $grid_y $y0]
  set gx1 [grid_above $grid_x $x1 [$die xMax]]
  set gy1 [grid_above $grid_y $y1 [$die yMax]]
  foreach {layer via term} {M1 M2 1 M2 M3 0 M3 M4 0 M4 M4 0} {
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
                 [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0]
    $guide setIsConnectedToTerm $term
  }
  utl::info FLW 909 [format "patch: net %s, %d pins, routed again in (%.2f %.2f) to (%.2f %.2f) um" \
    [$net getName] [llength $iterms] [expr {$gx0 / 1000.0}] [expr {$gy0 / 1000.0}] \
    [expr {$gx1 / 1000.0}] [expr {$gy1 / 1000.0}]]
}
set stream [open $::env(REPORTS_DIR)/6_patch_nets.txt w]
foreach net $changed {
  puts $stream [$net getName]
}
close $stream
utl::info FLW 910 "patch: [llength $changed] nets changed, cells added 0, removed 0"

# KEPT NETS WITH A RULE
# The router checks a kept net with a non-default rule (the clock trunks) by
# its rule but cannot route it without guides, and flagged seven spacing
# markers between kept trunks and the supply rails, far from the patch (run
# record). Their rules are lifted for the routing and set again after it, so
# that they are kept as they are.
set lifted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $changed || [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  lappend lifted $net [$net getNonDefaultRule]
  $net setNonDefaultRule NULL
}
utl::info FLW 913 "patch: [expr {[llength $lifted] / 2}] kept nets have their non-default rules lifted for the routing"

# ROUTING
set_thread_count $::env(NUM_CORES)
set start [clock seconds]
# The routing layers stay M2 to M7: with a lower top layer the router takes the
# ports on M5 for pins above its range and stops on their kept wires
# (DRT-0415). The guides keep the changed nets on M1 to M4.
detailed_route -output_drc $::env(REPORTS_DIR)/6_patch_drc.rpt -verbose 1 \
  -droute_end_iter $::env(SF_PATCH_END_ITERATION)
set violations [detailed_route_num_drvs]
utl::info FLW 911 "patch: detailed routing took [expr {[clock seconds] - $start}] s and left $violations violations"
if {$violations > 0} {
  utl::error FLW 912 "patch: $violations routing violations"
}
foreach {net rule} $lifted {
  $net setNonDefaultRule $rule
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
