# Threshold-voltage swap on the ECO's routed database (5_route_eco.odb).
#
# Cells on the slow corner's near-critical setup paths move from LVT to the
# SLVT cell of the same function and size. The two flavours have the same
# outline and pins (their layouts differ only in the threshold implant
# layer), so the routing stays as it is. Timing uses the parasitics that the
# ECO extracted from this same routing, read for each corner on its own.
# The database is not extracted here, because extraction drops the detailed
# router's patches from the database in memory. The result is 5_route.odb,
# which the finishing stage reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_eco.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(SF_FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

set spef $::env(RESULTS_DIR)/5_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
source $::env(SF_FLOW_DIR)/fast_reference.tcl
sf_fast_reference_inputs

# TARGETS (ps)
# Setup paths under 30 ps of slack are worked on. A cell is swapped only if
# every path through it still has 23 ps of hold slack, and a swap that
# leaves a path through the cell under 12 ps of hold is undone. The block
# keeps at least 10 ps of hold at the fast corner, and the floor matches the
# ECO's hold trigger of 12 ps, in the same view of the input budgets
# (flow/fast_reference.tcl).
set setup_target 30
set hold_guard 23
set hold_floor 12
set rounds 4

proc vt_report {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set below [llength [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $::setup_target]]
  utl::info FLW 991 [format "eco vt %s: worst setup %.1f ps, worst hold %.1f ps, %d endpoints under %d ps of setup slack" \
    $label $setup $hold $below $::setup_target]
  return [list $setup $hold]
}

# The instance of a pin, from odb. Ports have none.
proc pin_instance {pin} {
  if {[get_property $pin is_port]} {
    return "NULL"
  }
  set name [get_full_name $pin]
  if {![regexp {^(.*)/[^/]+$} $name -> inst_name]} {
    return "NULL"
  }
  return [$::block findInst $inst_name]
}

# The lowest hold slack (ps) over the pins of an instance, every corner.
proc instance_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slvt_master {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_L$} $master_name -> base]} {
    return "NULL"
  }
  return [$::db findMaster ${base}_ASAP7_75t_SL]
}

lassign [vt_report before] setup_before hold_before

set swapped [dict create]
for {set round 0} {$round < $rounds} {incr round} {
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $setup_target] {
    foreach pin [[$path_end path] pins] {
      set inst [pin_instance $pin]
      if {$inst eq "NULL"} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $swapped $name] || [dict exists $candidates $name]
          || [$inst isDoNotTouch]} {
        continue
      }
      if {[slvt_master [[$inst getMaster] getName]] eq "NULL"} {
        continue
      }
      dict set candidates $name $inst
    }
  }
  set count 0
  dict for {name inst} $candidates {
    if {[instance_hold_slack $inst] < $hold_guard} {
      continue
    }
    set old [[$inst getMaster] getName]
    $inst swapMaster [slvt_master $old]
    dict set swapped $name $old
    incr count
  }
  # Undo swaps that left a path through the cell under the hold floor.
  set undone 0
  dict for {name old} $swapped {
    set inst [$block findInst $name]
    if {[instance_hold_slack $inst] < $hold_floor} {
      $inst swapMaster [$db findMaster $old]
      dict unset swapped $name
      incr undone
    }
  }
  lassign [vt_report "round $round"] setup hold
  utl::info FLW 992 "eco vt: round $round swapped $count cells to SLVT and undid $undone"
  if {$count == 0} {
    break
  }
}

set lines {}
dict for {name old} $swapped {
  lappend lines "$name $old"
}
set out [open $::env(REPORTS_DIR)/5_eco_vt.txt w]
puts $out "# Cells swapped from LVT to SLVT by flow/eco_vt.tcl (instance, former master)"
puts $out [join [lsort $lines] \n]
close $out
utl::info FLW 993 "eco vt: [dict size $swapped] cells swapped in all"

lassign [vt_report after] setup_after hold_after
if {$hold_after < $hold_floor && $hold_after < $hold_before} {
  utl::error FLW 994 [format "eco vt: hold fell from %.1f to %.1f ps" $hold_before $hold_after]
}
if {$setup_after < $setup_before} {
  utl::error FLW 995 [format "eco vt: setup fell from %.1f to %.1f ps" $setup_before $setup_after]
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
