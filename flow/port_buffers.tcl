# PORT BUFFERS
# Every signal input drives one buffer and every output is driven by one,
# placed in the row beside its pin, so that the top sees one buffer's input
# and no internal wire. The net between pin and buffer is dont_touch, so that
# repair neither removes the buffer nor adds one on that net. Detailed
# placement legalizes the buffers with the rest.
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_ports {clk cfg_clk}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The row that holds a point, or else the nearest row
proc row_at {x y} {
  set best ""
  set best_distance 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
    set distance [expr {$dx + $dy}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

proc place_beside_pin {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [pin_centre $bterm] x y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  set row [row_at [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + round(($x - [$box xMin]) / double($site)) * $site}]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
}

set buffered 0
set unread {}
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  set pins [$net getITerms]
  if {[$bterm getIoType] eq "INPUT" && [llength $pins] == 0} {
    lappend unread $name
    continue
  }
  if {[llength $pins] != 1 || [llength [$net getBTerms]] != 1} {
    lappend faults "$name meets [llength $pins] cell pins"
    continue
  }
  set inst [[lindex $pins 0] getInst]
  if {![string match "BUF*" [[$inst getMaster] getName]]} {
    lappend faults "$name meets [$inst getName], a [[$inst getMaster] getName]"
    continue
  }
  place_beside_pin $inst $bterm
  $net setDoNotTouch 1
  incr buffered
}
if {[llength $faults] > 0} {
  utl::error FLW 945 "Port buffers: [join $faults {; }]"
}
utl::info FLW 946 "Port buffers: $buffered placed beside their pins, [llength $unread] inputs drive nothing ([join $unread { }])."
