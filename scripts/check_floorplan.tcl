foreach name {SF_DB SF_CONFIG SF_SYNTH} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_floorplan: $name is not set to an existing file"
    exit 1
  }
}

# TARGETS
set die_target {0 0 197.127 141.893}
set core_target {2.052 2.160 195.102 139.860}
set aspect_target 1.4
set aspect_tolerance 0.01
set utilization_target 53.0
set keep_out 2.0
set scan_chains 8
set cfg_chain 7
set slvt_share_max 25.0
set signal_layer_max M7
set supply_pin_layer M9
set macro_master fakeram_256x64

set failures 0
proc verdict {ok item detail} {
  upvar failures failures
  if {$ok} {
    puts "check_floorplan: PASS $item: $detail"
  } else {
    puts "check_floorplan: FAIL $item: $detail"
    incr failures
  }
}

# SETTINGS
set settings [dict create]
set file [open $::env(SF_CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach name {DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    verdict 0 settings "$name is not set in $::env(SF_CONFIG)"
    dict set settings $name 0
  }
}

set synth_area ""
set file [open $::env(SF_SYNTH)]
foreach line [split [read $file] "\n"] {
  regexp {^area_um2 ([0-9.]+)} $line -> synth_area
}
close $file
if {$synth_area eq ""} {
  puts "check_floorplan: no area_um2 line in $::env(SF_SYNTH)"
  exit 1
}

# DESIGN
read_db $::env(SF_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  upvar dbu dbu
  return [expr {$value / double($dbu)}]
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]

# OUTLINE
# The freeze outline must reach the flow as given, never derived from a
# utilization, and the placed design must sit in it.
proc same_box {box values} {
  upvar dbu dbu
  if {[llength $values] != 4} {
    return 0
  }
  set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach coordinate $coordinates value $values {
    if {![string is double -strict $value] || abs($coordinate - round($value * $dbu)) > 0} {
      return 0
    }
  }
  return 1
}
proc box_text {box} {
  upvar dbu dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
verdict [expr {![dict exists $settings CORE_UTILIZATION]}] outline_setting \
  [expr {[dict exists $settings CORE_UTILIZATION] ? "CORE_UTILIZATION is set, so the outline follows synthesis" : \
           "DIE_AREA = [dict get $settings DIE_AREA], CORE_AREA = [dict get $settings CORE_AREA]"}]
verdict [expr {[dict get $settings DIE_AREA] eq $die_target && [dict get $settings CORE_AREA] eq $core_target}] \
  outline_freeze "DIE_AREA [dict get $settings DIE_AREA] and CORE_AREA [dict get $settings CORE_AREA] against the freeze die $die_target and core $core_target"
verdict [same_box $die $die_target] die \
  [format "die [box_text $die] um, %.1f um2" [expr {[um [$die dx]] * [um [$die dy]]}]]
verdict [same_box $core $core_target] core "core [box_text $core] um"
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] aspect \
  [format "core %.3f x %.3f um, %.3f to 1" $core_width $core_height $aspect]
set sized [expr {100.0 * $synth_area / $core_area}]
verdict [expr {abs($sized - $utilization_target) <= 1.0}] utilization_at_synthesis \
  [format "%.1f um2 of synthesized cells and macros fill %.1f%% of the core" $synth_area $sized]

set outside 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
verdict [expr {$outside == 0}] inside_core "$outside placed instances reach outside the core"

set cell_area 0.0
set slvt 0
set cells 0
set macros {}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  lappend others $inst
  if {![string match "TAPCELL*" [$master getName]]} {
    incr cells
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
      incr slvt
    }
  }
}
puts [format "check_floorplan: placed utilization %.1f%% (cells, taps and macros over the core, without fill)" \
        [expr {100.0 * $cell_area / $core_area}]]

# THRESHOLD VOLTAGE
set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
verdict [expr {$share <= $slvt_share_max}] slvt_share [format "%d of %d cells, %.1f%%" $slvt $cells $share]

# MACROS
# Flush means no cell row fits between a macro and the core edge. The pins'
# track grid can leave a gap smaller than a row.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $macro_master} {
    verdict 0 macro_master "[$inst getName] is a [[$inst getMaster] getName]"
    continue
  }
  if {![regexp {bank[^0-9]*([0-9]+).*pair[^0-9]*([0-9]+)} [$inst getName] -> bank pair]} {
    verdict 0 macro_name "[$inst getName] carries no bank and pair index"
    continue
  }
  dict lappend rows $bank [list $pair $inst]
}
foreach bank {0 1} {
  if {![dict exists $rows $bank]} {
    verdict 0 macro_rows "bank $bank has no macro"
    continue
  }
  set faults {}
  set index 0
  set previous_x -1
  foreach entry [lsort -integer -index 0 [dict get $rows $bank]] {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$bank == 0} {
      set edge_ok [expr {[$box yMin] >= [$core yMin] && [$box yMin] - [$core yMin] < $row_height}]
      set expected [expr {$index % 2 == 0 ? "R0" : "MY"}]
    } else {
      set edge_ok [expr {[$box yMax] <= [$core yMax] && [$core yMax] - [$box yMax] < $row_height}]
      set expected [expr {$index % 2 == 0 ? "MX" : "R180"}]
    }
    if {!$edge_ok} {
      lappend faults "[$inst getName] is not flush with the core edge"
    }
    if {$orient ne $expected} {
      lappend faults "[$inst getName] is $orient, not $expected"
    }
    if {[$box xMin] <= $previous_x} {
      lappend faults "[$inst getName] is out of pair order"
    }
    set previous_x [$box xMin]

    # Clock pin toward the centre band
    set clock_y ""
    foreach shape [[$inst findITerm clk] getGeometries] {
      lassign $shape layer rect
      set clock_y [expr {([$rect yMin] + [$rect yMax]) / 2}]
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$clock_y eq "" || ($bank == 0 && $clock_y < $middle) || ($bank == 1 && $clock_y > $middle)} {
      lappend faults "[$inst getName] turns its clock pin away from the centre"
    }
    incr index
  }
  verdict [expr {[llength $faults] == 0}] macro_row_$bank \
    [expr {[llength $faults] ? [join $faults "; "] : "$index macros on the [expr {$bank ? "north" : "south"}] edge, back to back"}]
}

# KEEP-OUTS
set margin [expr {round($keep_out * $dbu) - 1}]
set intruders 0
set example ""
foreach inst $others {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set fence [$macro getBBox]
    if {[$box xMax] > [$fence xMin] - $margin && [$box xMin] < [$fence xMax] + $margin
        && [$box yMax] > [$fence yMin] - $margin && [$box yMin] < [$fence yMax] + $margin} {
      incr intruders
      set example "[$inst getName] at [$macro getName]"
      break
    }
  }
}
verdict [expr {$intruders == 0}] keep_out \
  [expr {$intruders ? "$intruders cells within $keep_out um of a macro, e.g. $example" : "no cell within $keep_out um of a macro"}]

# PINS
set row_end 0
set band_bottom [$core yMin]
set band_top [$core yMax]
set row_start [$core xMax]
foreach macro $macros {
  set box [$macro getBBox]
  set row_end [expr {max($row_end, [$box xMax])}]
  set row_start [expr {min($row_start, [$box xMin])}]
  if {[$box yMin] - [$core yMin] < $row_height} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      return [list $x $y [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc pin_edge {x y die} {
  if {$x <= [$die xMin] + 1000} { return west }
  if {$x >= [$die xMax] - 1000} { return east }
  if {$y <= [$die yMin] + 1000} { return south }
  if {$y >= [$die yMax] - 1000} { return north }
  return inside
}

set pin_faults {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set place [pin_place $bterm]
  if {$place eq ""} {
    lappend pin_faults "$name is not placed"
    continue
  }
  lassign $place x y layer
  set edge [pin_edge $x $y $die]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $supply_pin_layer} {
      lappend pin_faults "$name is on $layer"
    }
    continue
  }
  if {[$tech findLayer $layer] ne "NULL"
      && [[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $signal_layer_max] getRoutingLevel]} {
    lappend high_pins $name
  }
  switch -glob -- $name {
    clk {
      set ok [expr {$edge eq "south" && $x < $row_start && $x - [$die xMin] < 10 * $dbu}]
    }
    rst_n {
      set ok [expr {$edge eq "south" && $x < $row_start}]
    }
    req_* {
      set ok [expr {$edge eq "east" && $y < $middle_y}]
    }
    rsp_* - slice_id* {
      set ok [expr {$edge eq "east" && $y > $middle_y}]
    }
    binv_* {
      set ok [expr {$edge eq "north" && $x > $row_end}]
    }
    cfg_* {
      set ok [expr {$edge eq "west" && $y > $band_bottom && $y < $band_top}]
    }
    scan_* {
      set ok [expr {$edge eq "south" && $x > $row_end}]
    }
    default {
      set ok 0
    }
  }
  if {!$ok} {
    lappend pin_faults "$name is at ([um $x], [um $y]) on the $edge edge"
  }
}
verdict [expr {[llength $pin_faults] == 0}] pin_sides \
  [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 9] "; "] : "every port on its edge"}]

# PIN ORDER
# Along each edge, south to north or west to east: the interfaces in the
# order of the plan's list, each one contiguous, its ports in the list's
# order and every bus from bit 0 up.
proc bus_ports {names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp "^${name}(\\\[(\[0-9\]+)\\\])?\$" [$bterm getName] -> - index]} {
        lappend bits [list [expr {$index eq "" ? -1 : $index}] [$bterm getName]]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}
set edge_plan [dict create \
  south [bus_ports {clk rst_n scan_en scan_in scan_out}] \
  east [bus_ports {req_valid req_ready req_addr req_opcode req_cluster req_id \
                   rsp_valid rsp_hit rsp_unique rsp_presence rsp_id slice_id}] \
  north [bus_ports {binv_valid binv_ready binv_addr binv_mask binv_ack}] \
  west [bus_ports {cfg_clk cfg_rst_n cfg_req cfg_ack cfg_write cfg_addr cfg_wdata cfg_rdata}]]
set on_edge [dict create south {} east {} north {} west {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $bterm]
  if {$place eq ""} {
    continue
  }
  lassign $place x y
  set edge [pin_edge $x $y $die]
  if {[dict exists $on_edge $edge]} {
    dict lappend on_edge $edge [list [expr {$edge in {east west} ? $y : $x}] [$bterm getName]]
  }
}
set order_faults {}
set least_pitch ""
foreach edge {south east north west} {
  set sorted [lsort -integer -index 0 [dict get $on_edge $edge]]
  set found {}
  set previous ""
  foreach entry $sorted {
    lappend found [lindex $entry 1]
    if {$previous ne ""} {
      set step [expr {[lindex $entry 0] - $previous}]
      if {$least_pitch eq "" || $step < $least_pitch} {
        set least_pitch $step
      }
    }
    set previous [lindex $entry 0]
  }
  set planned [dict get $edge_plan $edge]
  if {$found ne $planned} {
    set index 0
    while {[lindex $found $index] eq [lindex $planned $index]} {
      incr index
    }
    lappend order_faults "$edge edge: [expr {[lindex $found $index] eq "" ? "nothing" : [lindex $found $index]}] where [expr {[lindex $planned $index] eq "" ? "nothing" : [lindex $planned $index]}] is planned"
  }
}
verdict [expr {[llength $order_faults] == 0}] pin_order \
  [expr {[llength $order_faults] ? [join $order_faults "; "] : "every interface contiguous and in the plan's order, every bus from bit 0 up"}]
set pitch_floor 96
verdict [expr {$least_pitch ne "" && $least_pitch >= $pitch_floor}] pin_pitch \
  "least pitch between signal pins [expr {$least_pitch eq "" ? "unknown" : [um $least_pitch]}] um (at least [um $pitch_floor])"

# PORT BUFFERS
# Every signal input drives one buffer and every output is driven by one,
# within reach of its pin. Inputs that drive nothing are counted.
set buffer_reach 5.0
set clock_ports {clk cfg_clk}
set buffer_faults {}
set buffered 0
set unread 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  if {$net eq "NULL"} {
    lappend buffer_faults "$name has no net"
    continue
  }
  set pins [$net getITerms]
  if {[$bterm getIoType] eq "INPUT" && [llength $pins] == 0} {
    incr unread
    continue
  }
  if {[llength $pins] != 1 || [llength [$net getBTerms]] != 1} {
    lappend buffer_faults "$name meets [llength $pins] cell pins"
    continue
  }
  set inst [[lindex $pins 0] getInst]
  if {![string match "BUF*" [[$inst getMaster] getName]]} {
    lappend buffer_faults "$name meets a [[$inst getMaster] getName]"
    continue
  }
  lassign [pin_place $bterm] x y
  set box [$inst getBBox]
  set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $buffer_reach} {
    lappend buffer_faults "$name's buffer [$inst getName] is [format %.1f $distance] um from the pin"
  }
  incr buffered
}
verdict [expr {[llength $buffer_faults] == 0 && $buffered > 0}] port_buffers \
  [expr {[llength $buffer_faults] ? [join [lrange $buffer_faults 0 9] "; "] : \
    "$buffered signal ports meet one buffer each, the farthest [format %.1f $farthest] um from its pin (limit $buffer_reach); $unread inputs drive nothing"}]

# ROUTING LAYERS
set top_level [[$tech findLayer $signal_layer_max] getRoutingLevel]
set max_setting [$tech findLayer [dict get $settings MAX_ROUTING_LAYER]]
set layers_ok [expr {$max_setting ne "NULL" && [$max_setting getRoutingLevel] <= $top_level}]
verdict $layers_ok routing_setting \
  "signals routed on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], limit $signal_layer_max"
verdict [expr {[llength $high_pins] == 0}] signal_pins "[llength $high_pins] signal pins above $signal_layer_max"
set supply_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend supply_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {"M8" in $supply_layers && "M9" in $supply_layers}] supply_mesh "straps on $supply_layers"

# SCAN CHAINS
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Pins that a net reaches through buffers and inverters: {inst pin} pairs
# and {port name} pairs.
proc reached {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net] || [dict size $seen] > 64} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match "SDFH*" $master]} {
        lappend found [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

set left_plain 0
set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "DFFHQN*" $master]} {
    incr left_plain
  } elseif {[string match "SDFH*" $master] && ![string match "spare_*" [$inst getName]]} {
    dict set scan_flops $inst 0
  }
}
verdict [expr {$left_plain == 0}] scan_swap "$left_plain plain flops without a scan twin left"

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] is not connected"
    lappend lengths 0
    continue
  }
  set domain [expr {$chain == $cfg_chain ? "cfg_clk" : "clk"}]
  set net [$port getNet]
  set length 0
  set previous ""
  set ended 0
  while {!$ended} {
    set next ""
    set to_port ""
    foreach item [reached $net] {
      lassign $item inst pin
      if {$inst eq "port"} {
        if {$pin eq "scan_out\[$chain\]"} {
          set to_port $pin
        }
      } elseif {$pin eq "SI"} {
        if {$next ne ""} {
          lappend chain_faults "chain $chain forks after [expr {$previous eq "" ? "scan_in" : [$previous getName]}]"
        }
        set next $inst
      }
    }
    if {$next eq ""} {
      if {$to_port eq ""} {
        lappend chain_faults "chain $chain breaks after [expr {$previous eq "" ? "scan_in" : [$previous getName]}]"
      } elseif {$previous ne "" && [regexp {sync[^.]*\.meta} [$previous getName]]} {
        lappend chain_faults "chain $chain ends on synchronizer stage [$previous getName]"
      }
      set ended 1
      continue
    }
    if {[dict get $scan_flops $next] != 0} {
      lappend chain_faults "[$next getName] is on two chains"
      set ended 1
      continue
    }
    dict set scan_flops $next [expr {$chain + 1}]
    if {[clock_source [[$next findITerm CLK] getNet]] ne $domain} {
      lappend chain_faults "[$next getName] on chain $chain is not clocked by $domain"
    }

    # A synchronizer's first stage feeds only its own second stage.
    if {$previous ne "" && [regexp {sync[^.]*\.meta} [$previous getName]]} {
      set functional 0
      foreach item [reached [[$previous findITerm QN] getNet]] {
        if {[lindex $item 0] eq $next && [lindex $item 1] eq "D"} {
          set functional 1
        }
      }
      if {!$functional} {
        lappend chain_faults "synchronizer stage [$previous getName] is followed by [$next getName]"
      }
    }
    set previous $next
    set net [[$next findITerm QN] getNet]
    incr length
  }
  lappend lengths $length
}
set unchained 0
dict for {inst chain} $scan_flops {
  if {$chain == 0} {
    incr unchained
  }
}
if {$unchained > 0} {
  lappend chain_faults "$unchained scan flops are on no chain"
}
set clk_lengths [lrange $lengths 0 [expr {$cfg_chain - 1}]]
if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 2} {
  lappend chain_faults "clk chains are unbalanced ($clk_lengths)"
}
verdict [expr {[llength $chain_faults] == 0}] scan_chains \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 9] "; "] : "lengths $lengths"}]

# SPARE CELLS
# Groups stand on 9 columns (the channels, the macro spans and three across
# the east strip) and 9 rows at 15.3 um. Over the macro spans (columns 1, 3
# and 5) only the centre band rows 3 to 5 hold a group. Spares that a fix has
# taken are listed in spare_used and are exempt from the tie, output and
# dont_touch items.
set spare_columns {6.052 28.772 53.492 78.212 102.932 119.292 140.560 162.377 184.194}
set spare_band_columns {1 3 5}
set spare_band_rows {3 4 5}
set spare_rows 9
set spare_row_pitch 15.3
set spare_kinds {
  tie   TIELOx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  inv   INVx1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
  sdfh  SDFHx1_ASAP7_75t_L
}
set spare_group_reach 5.0 ;# um, grid point to each cell of its group
set spare_area_reach 16.0 ;# um, any free point of the core to a group
set spare_used [expr {[info exists ::env(SF_SPARE_USED)] ? $::env(SF_SPARE_USED) : {}}]

set spare_points [dict create]
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < [llength $spare_columns]} {incr column} {
    if {$column in $spare_band_columns && $row ni $spare_band_rows} {
      continue
    }
    dict set spare_points "spare_c${column}_r${row}" \
      [list [lindex $spare_columns $column] [expr {[um [$core yMin]] + ($row + 0.5) * $spare_row_pitch}]]
  }
}

set spare_found [dict create]
set spare_masters [dict create]
set spare_strays {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+_r[0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
    continue
  }
  if {![dict exists $spare_points $group] || ![dict exists $spare_kinds $kind]} {
    lappend spare_strays [$inst getName]
    continue
  }
  dict set spare_found "${group}_$kind" $inst
  dict incr spare_masters [[$inst getMaster] getName]
}

set spare_count_faults {}
dict for {kind master_name} $spare_kinds {
  set count [expr {[dict exists $spare_masters $master_name] ? [dict get $spare_masters $master_name] : 0}]
  if {$count != [dict size $spare_points]} {
    lappend spare_count_faults "$count $master_name, not [dict size $spare_points]"
  }
}
if {[llength $spare_strays]} {
  lappend spare_count_faults "[llength $spare_strays] spares off the grid, e.g. [lindex $spare_strays 0]"
}
verdict [expr {[llength $spare_count_faults] == 0}] spare_count \
  [expr {[llength $spare_count_faults] ? [join $spare_count_faults "; "] : \
           "[dict size $spare_found] cells in [dict size $spare_points] groups of [dict size $spare_kinds]"}]

set spare_group_faults {}
set spare_tie_faults {}
set spare_touch_faults {}
set spare_output_faults {}
set spare_grid_faults {}
set spare_centres {}
set spare_placed_centres {}
dict for {group point} $spare_points {
  lassign $point point_x point_y
  set complete 1
  set placed 1
  set sum_x 0.0
  set sum_y 0.0
  set tie_net "NULL"
  if {[dict exists $spare_found ${group}_tie]} {
    set tie_net [[[dict get $spare_found ${group}_tie] findITerm L] getNet]
  }
  dict for {kind master_name} $spare_kinds {
    set name ${group}_$kind
    if {![dict exists $spare_found $name]} {
      lappend spare_group_faults "$name is missing"
      set complete 0
      set placed 0
      continue
    }
    set inst [dict get $spare_found $name]
    if {[[$inst getMaster] getName] ne $master_name} {
      lappend spare_group_faults "$name is a [[$inst getMaster] getName]"
      set complete 0
      set placed 0
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {hypot($x - $point_x, $y - $point_y) > $spare_group_reach} {
      lappend spare_grid_faults [format "%s is %.1f um from (%.3f, %.3f)" $name [expr {hypot($x - $point_x, $y - $point_y)}] $point_x $point_y]
    }
    if {$name in $spare_used} {
      set complete 0
      continue
    }

    # Unused spare
    if {$kind eq "sdfh" ? [$inst isDoNotTouch] : ![$inst isDoNotTouch]} {
      lappend spare_touch_faults "$name [expr {[$inst isDoNotTouch] ? "is" : "is not"}] dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$tie_net eq "NULL" || $net ne $tie_net} {
          lappend spare_tie_faults "$name/[$mterm getName] is not on the tie net of $group"
          set complete 0
        }
      } elseif {$kind ne "tie" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend spare_output_faults "$name/[$mterm getName] drives [$net getName]"
        set complete 0
      }
    }
  }
  if {$tie_net ne "NULL"} {
    if {[llength [$tie_net getBTerms]] > 0} {
      lappend spare_tie_faults "[$tie_net getName] reaches a port"
    }
    foreach iterm [$tie_net getITerms] {
      if {![string match "${group}_*" [[$iterm getInst] getName]]} {
        lappend spare_tie_faults "[$tie_net getName] also ties [[$iterm getInst] getName]"
      }
    }
  }
  set members [dict size $spare_kinds]
  if {$placed} {
    lappend spare_placed_centres [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
  }
  if {$complete} {
    lappend spare_centres [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
  }
}
verdict [expr {[llength $spare_group_faults] == 0}] spare_groups \
  [expr {[llength $spare_group_faults] ? [join [lrange $spare_group_faults 0 9] "; "] : \
           "every group has its [join [dict keys $spare_kinds] ", "]"}]
verdict [expr {[llength $spare_tie_faults] == 0}] spare_ties \
  [expr {[llength $spare_tie_faults] ? [join [lrange $spare_tie_faults 0 9] "; "] : \
           "every input of an unused spare is on its group's own tie net"}]
verdict [expr {[llength $spare_touch_faults] == 0}] spare_dont_touch \
  [expr {[llength $spare_touch_faults] ? [join [lrange $spare_touch_faults 0 9] "; "] : \
           "dont_touch on every unused spare but the flops, which are free"}]
verdict [expr {[llength $spare_output_faults] == 0}] spare_outputs \
  [expr {[llength $spare_output_faults] ? [join [lrange $spare_output_faults 0 9] "; "] : "no unused spare drives a net"}]
verdict [expr {[llength $spare_grid_faults] == 0}] spare_grid \
  [expr {[llength $spare_grid_faults] ? "[llength $spare_grid_faults] cells: [join [lrange $spare_grid_faults 0 4] "; "]" : \
           "every cell within $spare_group_reach um of its group's grid point"}]

# Reach, sampled every 2 um over the core outside the macros' keep-outs
set spare_fences {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend spare_fences [list [expr {[um [$box xMin]] - $keep_out}] [expr {[um [$box yMin]] - $keep_out}] \
                    [expr {[um [$box xMax]] + $keep_out}] [expr {[um [$box yMax]] + $keep_out}]]
}
# The rule is one of the grid, so every group whose cells are all in place
# counts, used or not. After a fix the reach of the complete unused groups,
# which the fix has shortened, is reported beside it.
set spare_reach_worst 0.0
set spare_reach_point ""
set spare_unused_worst 0.0
set spare_unused_point ""
for {set x [expr {[um [$core xMin]] + 1.0}]} {$x < [um [$core xMax]]} {set x [expr {$x + 2.0}]} {
  for {set y [expr {[um [$core yMin]] + 1.0}]} {$y < [um [$core yMax]]} {set y [expr {$y + 2.0}]} {
    set free 1
    foreach fence $spare_fences {
      lassign $fence left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set nearest 1e9
    foreach centre $spare_placed_centres {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    if {$nearest > $spare_reach_worst} {
      set spare_reach_worst $nearest
      set spare_reach_point [format "(%.0f, %.0f)" $x $y]
    }
    set nearest 1e9
    foreach centre $spare_centres {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    if {$nearest > $spare_unused_worst} {
      set spare_unused_worst $nearest
      set spare_unused_point [format "(%.0f, %.0f)" $x $y]
    }
  }
}
verdict [expr {[llength $spare_placed_centres] > 0 && $spare_reach_worst <= $spare_area_reach}] spare_reach \
  [expr {[llength $spare_placed_centres] == 0 ? "no group in place" : \
           [format "%d groups in place; the farthest free point %s is %.1f um from one (limit %.1f)" \
              [llength $spare_placed_centres] $spare_reach_point $spare_reach_worst $spare_area_reach]}]
if {[llength $spare_used]} {
  puts [format "check_floorplan: note spare_reach_unused: %d spares used, %d complete unused groups; the farthest free point %s is %.1f um from one" \
          [llength $spare_used] [llength $spare_centres] $spare_unused_point $spare_unused_worst]
}

# VERDICT
if {$failures > 0} {
  puts "check_floorplan: $failures targets missed"
  exit 1
}
puts "check_floorplan: every floorplan and scan target met"
