foreach name {SF_DB SF_PATCH_NETS} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "patch_boxes: $name is not set to an existing file"
    exit 1
  }
}
foreach name {SF_BOXES SF_SPARE_USED} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "patch_boxes: $name is not set"
    exit 1
  }
}

set file [open $::env(SF_PATCH_NETS)]
set net_names [lsort -unique [regexp -all -inline {\S+} [read $file]]]
close $file
if {![llength $net_names]} {
  puts "patch_boxes: no nets in $::env(SF_PATCH_NETS)"
  exit 1
}

read_db $::env(SF_DB)
set block [ord::get_db_block]

foreach name $::env(SF_SPARE_USED) {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![$inst isPlaced]} {
    puts "patch_boxes: used spare $name is not a placed instance"
    exit 1
  }
  set used($name) 1
}
foreach name $net_names {
  if {[$block findNet $name] eq "NULL"} {
    puts "patch_boxes: net $name of $::env(SF_PATCH_NETS) is not in $::env(SF_DB)"
    exit 1
  }
}

set out [open $::env(SF_BOXES) w]

# One box a line (kind x0 y0 x1 y1 in DBU, then a layer or instance name)
proc box_line {out kind box {name ""}} {
  puts $out [string trimright "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name"]
}

puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "nets [llength $net_names]"
box_line $out die [$block getDieArea]
box_line $out core [$block getCoreArea]

# CELLS
set spare_count 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[info exists used($name)]} {
    box_line $out used [$inst getBBox] $name
    continue
  }
  if {[regexp {^spare_c\d+_r\d+_} $name]} {
    set kind spare
    incr spare_count
  } elseif {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {^(FILLER|DECAP)} $master]} {
    set kind fill
  } elseif {[string match "TAPCELL*" $master]} {
    set kind tap
  } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
    set kind flop
  } else {
    set kind cell
  }
  box_line $out $kind [$inst getBBox]
}
if {$spare_count == 0} {
  puts "patch_boxes: no spare cells in $::env(SF_DB)"
  exit 1
}

# ROUTED AGAIN
# A via is drawn by its cut. Its shape is the via's own box moved to its
# place, so the cut is moved by the same offset.
set wire_count 0
set via_count 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
foreach name $net_names {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    puts "patch_boxes: net $name has no wires"
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {![$shape isVia]} {
        box_line $out wire $shape [[$shape getTechLayer] getName]
        incr wire_count
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      set dx [expr {[$shape xMin] - [$origin xMin]}]
      set dy [expr {[$shape yMin] - [$origin yMin]}]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
          puts $out "via [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}]\
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] [$layer getName]"
          incr via_count
        }
      }
    }
  }
}
close $out

if {$wire_count == 0} {
  puts "patch_boxes: the nets of $::env(SF_PATCH_NETS) have no wires in $::env(SF_DB)"
  exit 1
}
puts "patch_boxes: [llength $net_names] nets, $wire_count wires, $via_count vias,\
  [array size used] used spares of [expr {$spare_count + [array size used]}]"
