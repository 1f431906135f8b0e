# ROUND
# The stage runs in rounds. Round 1 starts from the detailed router's
# database and the SPEF extracted from it. Each later round starts from the
# database that the round before routed, and from its SPEF, so that it
# repairs hold on the parasitics of the routing that it will keep.
foreach name {SF_ECO_ROUND SF_ECO_INPUT SF_ECO_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco: $name is not set"
    exit 1
  }
}
set eco_round $::env(SF_ECO_ROUND)
set eco_input $::env(SF_ECO_INPUT)
set eco_spef $::env(SF_ECO_SPEF)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_input 5_route.sdc
set ::clock_tree_built 1
source $::env(SF_FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ROUTING MODE
# incremental: only the nets that the edits touch are routed again. full:
# every signal net is routed again, the fallback when the incremental
# routing fails.
set route_mode $::env(SF_ECO_ROUTE)
if {$route_mode ni {incremental full}} {
  utl::error FLW 990 "eco: SF_ECO_ROUTE is '$route_mode', not incremental or full"
}

# LIMITS (ps)
# The specification allows 320 ps of transition. The ECO starts when a pin
# is over 310 ps and then repairs slew to 300 ps.
# The block keeps at least 10 ps of hold at the fast corner on every path,
# ports included, for a top's flat timing. A round starts when a path is
# under 12 ps and repairs every path under 14 ps to 14 ps, and the swap stage
# keeps a floor of 12 ps. The 2 ps between them are for the routing that
# follows: the repair times a new buffer's nets by the global router's
# estimate, and routing moved repaired paths by about 2 ps in the release
# 1.1 run (by 10 ps on scan_in[1], whose new buffer was estimated to drive
# 10.6 fF and drove 6.8 fF once routed). A round that leaves a path under
# 12 ps is followed by another (Makefile, ECO). A margin of 15 ps took 147
# hold buffers on the 1.0 database (144 endpoints lie under 15 ps, 29 under
# 14), and their incremental routing still had 25 markers after six
# iterations; a margin of 17 ps on the release 1.1 database took 1,368.
# repair_timing takes its margin in the library's unit (ps).
set slew_trigger 310
set slew_limit 300
set hold_trigger 12
set hold_margin 14
utl::info FLW 977 "eco round $eco_round: from $eco_input and [file tail $eco_spef], hold repaired to $hold_margin ps if under $hold_trigger ps"
set_max_transition $slew_trigger [current_design]

# PARASITICS
# The routed database was extracted in a session of its own, because
# extraction rewrites the wires that the ECO keeps. Each corner reads the one
# SPEF.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
source $::env(SF_FLOW_DIR)/fast_reference.tcl
sf_fast_reference_inputs

proc eco_report {label} {
  set slew_pins [sta::max_slew_violation_count]
  set hold [sta::worst_slack_cmd min]
  set setup [sta::worst_slack_cmd max]
  utl::info FLW 981 [format "eco %s: %d pins over the slew limit, worst hold %.1f ps, worst setup %.1f ps" \
    $label $slew_pins [expr {$hold * 1e12}] [expr {$setup * 1e12}]]
  return [list $slew_pins [expr {$hold * 1e12}]]
}

lassign [eco_report before] slew_pins hold_slack
report_check_types -max_slew -violators
if {$slew_pins == 0 && $hold_slack >= $hold_trigger} {
  utl::info FLW 982 "eco: nothing to mend, the routed database is passed on unchanged"
  file copy -force $::env(RESULTS_DIR)/$eco_input $::env(RESULTS_DIR)/5_route.odb
  file copy -force $eco_spef $::env(RESULTS_DIR)/5_eco.spef
  exit
}

# REPAIR
# Each net's pins and each cell's master and place before the edits, so
# that the nets the edits touch are known afterwards.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getLocation]:[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set_max_transition $slew_limit [current_design]
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}

set masters [dict create]
foreach inst $kept {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The global router follows every edit from here on. The extracted
# parasitics stay in force for timing, because repair from global-route
# estimates saw 5 of 41 slew misses and none of the hold misses in trials.
global_route -start_incremental

# DRIVER SIZING
# The drivers of pins over the limit are sized up one step at a time while
# the extracted parasitics still hold, up to three rounds.
proc slew_violator_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
      utl::warn FLW 985 "eco: pin $name not found"
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      dict set drivers [get_name $inst] $inst
    }
  }
  return [dict values $drivers]
}

# Sizes of a cell differ only in the drive part of the name (BUFx2, BUFx4).
proc next_size {master} {
  if {![regexp {^(.+?)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_([A-Z]+)$} $master -> function - - flavour]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set best ""
  set best_area 0
  foreach candidate [get_lib_cells -quiet */${function}x*_ASAP7_75t_$flavour] {
    set name [get_name $candidate]
    if {![regexp {^(.+?)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7} $name -> candidate_function] \
        || $candidate_function ne $function || [dont_use_cell $name]} {
      continue
    }
    set candidate_area [get_property $candidate area]
    if {$candidate_area > $area && ($best eq "" || $candidate_area < $best_area)} {
      set best $name
      set best_area $candidate_area
    }
  }
  return $best
}

# Scan flops are barred from synthesis and repair, not from sizing here.
proc dont_use_cell {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {$pattern eq "SDF*"} {
      continue
    }
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Spare cells and other dont_touch instances keep their masters.
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  foreach inst [slew_violator_drivers] {
    if {[[$block findInst [get_name $inst]] isDoNotTouch]} {
      continue
    }
    set bigger [next_size [get_property $inst ref_name]]
    if {$bigger ne ""} {
      replace_cell $inst $bigger
      incr resized
    }
  }
  utl::info FLW 984 "eco: sizing round $round, $resized drivers sized up"
  if {$resized == 0} {
    break
  }
}

# HOLD
# Round 1 lets repair_timing place its buffers, which it shares between
# endpoints and often puts on a driver's net of several loads. Such a net is
# routed again as a whole, and its delay to the loads that the buffer does
# not take moves with the new route: in the second round of a trial on the
# release 1.1 database, a buffer on req_addr[11]'s net left the path to
# gen_bank[1].u_queue.ring[2][20] at 7.2 ps where the repair had read
# 14 ps. Later rounds therefore put one buffer at a time in front of each
# endpoint under the margin, on the endpoint's own net, and leave the
# drivers' nets as they were routed. A buffer goes in only where setup at
# the endpoint keeps at least endpoint_setup_guard ps for it.
set endpoint_buffer BUFx2_ASAP7_75t_L
set endpoint_setup_guard 60
set endpoint_passes 4

proc endpoint_hold_buffers {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  for {set pass 0} {$pass < $::endpoint_passes} {incr pass} {
    # The paths go stale with the first new buffer, so only their endpoints
    # are kept, and each endpoint's slack is read again before its buffer.
    set pins {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend pins [get_property $path endpoint]
    }
    set added 0
    foreach pin $pins {
      set name [get_full_name $pin]
      set slack [get_property $pin slack_min]
      if {$slack >= $margin} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        utl::warn FLW 973 [format "eco: hold at %s is %.1f ps, and it is a port: no endpoint buffer" $name $slack]
        continue
      }
      set inst [$iterm getInst]
      set net [$iterm getNet]
      if {[$inst isDoNotTouch] || $net eq "NULL" || [$net isDoNotTouch]} {
        utl::warn FLW 973 [format "eco: hold at %s is %.1f ps, on a dont_touch cell or net: no endpoint buffer" $name $slack]
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup < $::endpoint_setup_guard} {
        utl::warn FLW 973 [format "eco: hold at %s is %.1f ps, but setup there is %.1f ps: no endpoint buffer" $name $slack $setup]
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      incr inserted
      insert_buffer -buffer_cell $::endpoint_buffer -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
      utl::info FLW 972 [format "eco: endpoint buffer eco_hold_%d before %s, hold %.1f ps, setup %.1f ps" \
        $inserted $name $slack $setup]
      incr added
    }
    if {$added == 0} {
      break
    }
  }
  utl::info FLW 976 [format "eco: %d endpoint buffers, worst hold now %.1f ps (before routing)" \
    $inserted [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

if {$eco_round == 1} {
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
} else {
  endpoint_hold_buffers $hold_margin
}

# Only new and resized cells move.
foreach inst $kept {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $kept {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# WIRES
# In the incremental mode only the nets that the edits touched lose their
# wires: a new net, or a net whose pins, or whose cells' masters or places,
# changed. Every other net keeps its wires and loses its guides, so that
# track assignment and detailed routing work on the touched nets alone.
#
# Two kinds of untouched net are routed again too. The detailed router does
# not keep the kept wires of nets with a non-default rule (the clock trunks)
# clean when it routes around them without guides, so every such net is
# routed again. It can also stop on an untouched pin that has no access
# point with the kept wires in place (DRT-1231). The stage then runs again
# with that pin in SF_ECO_REROUTE_PINS, one pin a line as the router names
# it, and the pin's net is routed again as well. A try that ends with
# violations names the nets of its markers in SF_ECO_REROUTE_NETS for the
# next try.

# The incremental global route gives new guides only to a net that changed,
# so one pin of the net is disconnected and connected again. The dont_touch
# flags are lifted for that moment alone, since the connections come back
# as they were.
proc mark_changed {net {iterm NULL}} {
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    utl::error FLW 996 "eco: net [$net getName] has no instance pin to mark it changed"
  }
  if {$iterm eq "NULL"} {
    set iterm [lindex $iterms 0]
    foreach candidate $iterms {
      if {![[$candidate getInst] isDoNotTouch]} {
        set iterm $candidate
        break
      }
    }
  }
  set inst [$iterm getInst]
  set net_flag [$net isDoNotTouch]
  set inst_flag [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch $net_flag
  $inst setDoNotTouch $inst_flag
}

set reroute [dict create]
if {[info exists ::env(SF_ECO_REROUTE_PINS)] && [file exists $::env(SF_ECO_REROUTE_PINS)]} {
  set stream [open $::env(SF_ECO_REROUTE_PINS)]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set cut [string last "/" $line]
    set term_name [string range $line [expr {$cut + 1}] end]
    set inst_name [string range $line 0 [expr {$cut - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$cut < 1 || $inst eq "NULL"} {
      utl::error FLW 994 "eco: pin $line of SF_ECO_REROUTE_PINS not found"
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 994 "eco: pin $line of SF_ECO_REROUTE_PINS has no net"
    }
    set net [$iterm getNet]
    mark_changed $net $iterm
    dict set reroute [$net getName] pin
    utl::info FLW 988 "eco: net [$net getName] of pin $line is routed again"
  }
}
if {[info exists ::env(SF_ECO_REROUTE_NETS)] && [file exists $::env(SF_ECO_REROUTE_NETS)]} {
  set stream [open $::env(SF_ECO_REROUTE_NETS)]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach line $lines {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 997 "eco: net $name of SF_ECO_REROUTE_NETS not found"
    }
    if {[$net isSpecial] || [dict exists $reroute [$net getName]]} {
      continue
    }
    mark_changed $net
    dict set reroute [$net getName] marker
    utl::info FLW 988 "eco: net [$net getName] named by a marker is routed again"
  }
}
if {$route_mode eq "incremental"} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"
        || [dict exists $reroute [$net getName]]} {
      continue
    }
    mark_changed $net
    dict set reroute [$net getName] rule
    utl::info FLW 988 "eco: net [$net getName] with rule [[$net getNonDefaultRule] getName] is routed again"
  }
}

set touched [dict create edit 0 rule 0 pin 0 marker 0]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    set cause edit
  } elseif {[dict exists $reroute $name]} {
    set cause [dict get $reroute $name]
  } elseif {$route_mode eq "full"} {
    set cause edit
  } else {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict incr touched $cause
  if {$route_mode eq "incremental"} {
    utl::info FLW 986 "eco: net $name is routed again ($cause)"
  }
}
set total [expr {[dict get $touched edit] + [dict get $touched rule] + [dict get $touched pin] + [dict get $touched marker]}]
if {$route_mode eq "incremental"} {
  utl::info FLW 983 [format "eco: incremental routing, %d nets to route again: %d touched by the edits, %d with a non-default rule, %d of pins named by DRT-1231, %d named by markers" \
    $total [dict get $touched edit] [dict get $touched rule] [dict get $touched pin] [dict get $touched marker]]
} else {
  utl::info FLW 983 "eco: full routing, $total nets to route again (every signal net)"
}
# Congestion is allowed here, because the detailed router clears a few
# overflowed gcells of the touched nets and the stage judges its result. In
# the release 1.3 development run the incremental global route of 145 nets
# stopped on one unit of overflow on M2 (GRT-0116), and so did the full
# fallback.
global_route -end_incremental -allow_congestion
set kept_wires 0
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept_wires
  } elseif {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
utl::info FLW 987 "eco: $kept_wires nets keep their wires, $guided nets have guides"

# The incremental global route gives no guides to a net whose pins all lie in
# one gcell (0.57 um square here), such as the net from a driver to an
# endpoint buffer placed beside the driver's old load. Such a net gets the
# guides that the global router draws for a pin's gcell: the gcells around
# its pins on M1 (with the pins), M2 and M3.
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
set tech [ord::get_db_tech]
set local_guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]] > 0
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set x0 ""
  foreach iterm [$net getITerms] {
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
  if {$x0 eq "" || [llength [$net getBTerms]] > 0} {
    utl::error FLW 995 "eco: net [$net getName], to be routed, has no guides and a port"
  }
  set gx0 [grid_below $grid_x $x0]
  set gy0 [grid_below $grid_y $y0]
  set gx1 [grid_above $grid_x $x1 [$die xMax]]
  set gy1 [grid_above $grid_y $y1 [$die yMax]]
  foreach {layer via term} {M1 M2 1 M2 M3 0 M3 M3 0} {
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
                 [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0]
    $guide setIsConnectedToTerm $term
  }
  incr local_guided
  utl::info FLW 969 "eco: net [$net getName] lies in gcells ($gx0 $gy0) to ($gx1 $gy1) and gets guides on M1 to M3"
}
utl::info FLW 968 "eco: $local_guided nets without guides from the global route got guides of their gcells"

# Every net that is to be routed has guides.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 995 "eco: net [$net getName], to be routed again, has no guides"
  }
}

# The edits and the guides go to the router's session through the database.
orfs_write_db $::env(RESULTS_DIR)/5_eco_edit.odb
