# OUTLINE
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set die [$block getDieArea]
set core [$block getCoreArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Row ends and centre band
set row_end [$core xMin]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set row_end [expr {max($row_end, [$box xMax])}]
  if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}

# INTERFACES
# The groups and their ports follow the interface list of the plan. Bus bits
# run from bit 0 upwards, south to north on the east and west edges and west
# to east on the north and south edges.
proc bus_ports {names} {
  set block [ord::get_db_block]
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^[string map {[ \\[ ] \\]} $name](\\\[(\[0-9\]+)\\\])?\$" [$bterm getName] -> - index]} {
        lappend bits [list [expr {$index eq "" ? -1 : $index}] [$bterm getName]]
      }
    }
    if {[llength $bits] == 0} {
      utl::error FLW 940 "Pin plan: no port named $name."
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

set request [bus_ports {req_valid req_ready req_addr req_opcode req_cluster req_id}]
set response [bus_ports {rsp_valid rsp_hit rsp_unique rsp_presence rsp_id}]
set strap [bus_ports {slice_id}]
set back_invalidation [bus_ports {binv_valid binv_ready binv_addr binv_mask binv_ack}]
set register_port [bus_ports {cfg_clk cfg_rst_n cfg_req cfg_ack cfg_write cfg_addr cfg_wdata cfg_rdata}]
set scan [bus_ports {scan_en scan_in scan_out}]

# PITCH
# Pins stand on M4 tracks on the east and west edges and on M5 tracks on the
# north and south edges, both 48 nm apart. No two pins are closer than the
# 96 nm that the top routes to today, and no group is spread wider than
# 1.344 um a pin, so that each pin's buffer gets a row or a column of its own.
set ::track 48
set ::pitch_min [expr {2 * $::track}]
set ::pitch_max [expr {28 * $::track}]
set ::pin_depth 84
set ::pin_width 24

proc track_grid {layer_name horizontal} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if {$horizontal} {
    return [lindex [$grid getGridPatternY 0] 0]
  }
  return [lindex [$grid getGridPatternX 0] 0]
}

# Pitch of a group of count pins over a span, in tracks
proc group_pitch {count span} {
  if {$count < 2} {
    return $::pitch_max
  }
  set pitch [expr {int($span / ($count - 1) / $::track) * $::track}]
  set pitch [expr {min($pitch, $::pitch_max)}]
  if {$pitch < $::pitch_min} {
    utl::error FLW 941 "Pin plan: $count pins do not fit in [expr {$span / double($::dbu)}] um at the least pitch."
  }
  return $pitch
}

# Groups laid end to end from start, in order, with a gap of two pitches
# between groups. Returns the position after the last pin.
proc place_groups {edge layer groups start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set horizontal [expr {$edge in {east west}}]
  set origin [track_grid $layer $horizontal]
  set position [expr {$origin + int(ceil(($start - $origin) / double($::track))) * $::track}]
  foreach group $groups {
    foreach name $group {
      set along [expr {$position / double($::dbu)}]
      switch $edge {
        east {
          set location [list [expr {[$die xMax] / double($::dbu)}] $along]
          set size [list [expr {$::pin_depth / double($::dbu)}] [expr {$::pin_width / double($::dbu)}]]
        }
        west {
          set location [list [expr {[$die xMin] / double($::dbu)}] $along]
          set size [list [expr {$::pin_depth / double($::dbu)}] [expr {$::pin_width / double($::dbu)}]]
        }
        north {
          set location [list $along [expr {[$die yMax] / double($::dbu)}]]
          set size [list [expr {$::pin_width / double($::dbu)}] [expr {$::pin_depth / double($::dbu)}]]
        }
        south {
          set location [list $along [expr {[$die yMin] / double($::dbu)}]]
          set size [list [expr {$::pin_width / double($::dbu)}] [expr {$::pin_depth / double($::dbu)}]]
        }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
      set position [expr {$position + $pitch}]
    }
    set position [expr {$position + $pitch}]
  }
  return [expr {$position - 2 * $pitch}]
}

# Span of count pins in groups at a pitch, gaps included
proc groups_span {groups pitch} {
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  return [expr {($count - 1 + [llength $groups] - 1) * $pitch}]
}

# CLOCK AND RESET
# The interconnect's clock spine ends at the southwest corner, so clk is put
# there by hand and rst_n beside it in the southwest channel.
place_pin -pin_name clk -layer M5 -location [list [expr {[$die xMin] / double($dbu) + 4.0}] [expr {[$die yMin] / double($dbu)}]] \
  -pin_size {0.024 0.6} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {[$die xMin] / double($dbu) + 7.0}] [expr {[$die yMin] / double($dbu)}]] \
  -pin_size {0.024 0.6} -force_to_die_boundary

# HOME-NODE CHANNELS
# Requests on the south half of the east edge, the response and the strap on
# the north half, each centred in its half.
set low [expr {[$die yMin] + 2 * $dbu}]
set high [expr {$middle_y - $dbu}]
set pitch [group_pitch [llength $request] [expr {$high - $low}]]
set span [groups_span [list $request] $pitch]
place_groups east M4 [list $request] [expr {($low + $high - $span) / 2}] $pitch

set low [expr {$middle_y + $dbu}]
set high [expr {[$die yMax] - 2 * $dbu}]
set pitch [group_pitch [expr {[llength $response] + [llength $strap] + 1}] [expr {$high - $low}]]
set span [groups_span [list $response $strap] $pitch]
place_groups east M4 [list $response $strap] [expr {($low + $high - $span) / 2}] $pitch

# BACK-INVALIDATION CHANNEL
# North edge, east of the bank 1 row
set low [expr {$row_end + 2 * $dbu}]
set high [expr {[$die xMax] - 2 * $dbu}]
set pitch [group_pitch [llength $back_invalidation] [expr {$high - $low}]]
set span [groups_span [list $back_invalidation] $pitch]
place_groups north M5 [list $back_invalidation] [expr {($low + $high - $span) / 2}] $pitch

# REGISTER PORT
# West edge, in the centre band
set low [expr {$band_bottom + $dbu}]
set high [expr {$band_top - $dbu}]
set pitch [group_pitch [llength $register_port] [expr {$high - $low}]]
set span [groups_span [list $register_port] $pitch]
place_groups west M4 [list $register_port] [expr {($low + $high - $span) / 2}] $pitch

# SCAN
# South edge, east of the bank 0 row
set low [expr {$row_end + 2 * $dbu}]
set high [expr {[$die xMax] - 2 * $dbu}]
set pitch [group_pitch [llength $scan] [expr {$high - $low}]]
set span [groups_span [list $scan] $pitch]
place_groups south M5 [list $scan] [expr {($low + $high - $span) / 2}] $pitch
