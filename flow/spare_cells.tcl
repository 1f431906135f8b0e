# SPARE CELLS
# Groups of spare gates for metal-only fixes, placed on a grid over the
# standard-cell area and left to detailed placement to legalize. Every input
# of a group is held low by the group's own tie cell, and every output is left
# open.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(2.0 * $dbu)}]
set row_pitch [expr {round(15.3 * $dbu)}]
set strip_pitch [expr {round(21.8 * $dbu)}]

# The kit has no MUX2, so AO22 stands in for one (with the group's inverter
# on the select). The flop is the design's own scan flop.
set group_cells {
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  inv   INVx1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
  sdfh  SDFHx1_ASAP7_75t_L
}
set tie_master TIELOx1_ASAP7_75t_L

# MACRO SPANS
# Macros of one row that abut form one span, widened by the keep-out.
set spans {}
set macro_bottom [$core yMax]
set macro_top [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
  if {[$box yMin] - [$core yMin] < [$box getDY] / 2} {
    set macro_top [expr {max($macro_top, [$box yMax] + $halo)}]
  } else {
    set macro_bottom [expr {min($macro_bottom, [$box yMin] - $halo)}]
  }
}
if {[llength $spans] == 0} {
  utl::error FLW 940 "No macros found, so the spare grid has no channels."
}
set merged {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span left right
  if {[llength $merged] && $left <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max($right, [lindex $merged end 1])}]
  } else {
    lappend merged [list $left $right]
  }
}

# COLUMNS
# One column down the middle of each channel, one over each macro span (in
# the centre band only), and the east strip split at the strip pitch.
set columns {}
set free_left [$core xMin]
foreach span $merged {
  lassign $span left right
  lappend columns [list [expr {($free_left + $left) / 2}] full]
  lappend columns [list [expr {($left + $right) / 2}] centre]
  set free_left $right
}
set strip [expr {[$core xMax] - $free_left}]
set strip_columns [expr {max(1, round(double($strip) / $strip_pitch))}]
for {set index 0} {$index < $strip_columns} {incr index} {
  lappend columns [list [expr {$free_left + round(($index + 0.5) * $strip / $strip_columns)}] full]
}

# ROWS
set rows [expr {round(double([$core dy]) / $row_pitch)}]
set row_step [expr {double([$core dy]) / $rows}]

# GROUPS
proc spare_cell {block name master_name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width 0
foreach {kind master_name} [concat $group_cells [list tie $tie_master]] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 941 "Spare cell master $master_name is not in the libraries."
  }
  incr group_width [$master getWidth]
}

set groups 0
set spares {}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {[$core yMin] + round(($row + 0.5) * $row_step)}]
  set in_band [expr {$y > $macro_top && $y < $macro_bottom}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $site_height * $site_height}]
  set column 0
  foreach entry $columns {
    lassign $entry centre reach
    if {$reach eq "centre" && !$in_band} {
      incr column
      continue
    }
    set prefix "spare_c${column}_r${row}"
    set x [expr {$centre - $group_width / 2}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]

    set tie [spare_cell $block ${prefix}_tie $tie_master $x $y]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    lappend spares $tie
    set x [expr {$x + [[$tie getMaster] getWidth]}]
    foreach {kind master_name} $group_cells {
      set inst [spare_cell $block ${prefix}_$kind $master_name $x $y]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect $tie_net
        }
      }
      lappend spares $inst
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }

    incr groups
    incr column
  }
}

# DONT_TOUCH
# Supply pins first: global_connect skips a dont_touch cell. A dont_touch
# flop stops the clock tree builder (ODB-0370), so the flops are left free.
global_connect
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
foreach inst $spares {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
  lassign [$inst getLocation] cell_x cell_y
  puts $report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
                  [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu)}]]
}
close $report
utl::info FLW 942 "Spare cells: $groups groups, [llength $spares] cells, on [llength $columns] columns and $rows rows."
