# SCAN CHAINS
# Chains 0 to 6 take the clk flops in seven vertical bands of the placement,
# chain 7 the cfg_clk flops. Each chain runs north up the west half of its
# band and back south down the east half, so it starts and ends near the scan
# pins on the south edge.
set block [ord::get_db_block]
set clk_chains 7
set cfg_chain 7

# Source port of a clock net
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

# First flop fed from a net
proc next_flop {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set follow ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set follow [[$inst findITerm Y] getNet]
      }
    }
    if {$follow eq "" || $follow eq "NULL"} {
      return ""
    }
    set net $follow
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY DOMAIN
set flops [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $domain]} {
    utl::error FLW 931 "Scan flop [$inst getName] is clocked from '$domain'."
  }
  dict lappend flops $domain $inst
}

# SYNCHRONIZERS
# A synchronizer's first stage is always followed in its chain by its own
# second stage, so no chain ends on it and its output feeds one flop only.
set second_stage [dict create]
set followers [dict create]
foreach inst [concat [dict get $flops clk] [dict get $flops cfg_clk]] {
  if {![regexp {sync[^.]*\.meta} [$inst getName]]} {
    continue
  }
  set next [next_flop [[$inst findITerm QN] getNet]]
  if {$next eq ""} {
    utl::error FLW 932 "Synchronizer stage [$inst getName] feeds no flop."
  }
  dict set second_stage $inst $next
  dict set followers $next 1
}

proc chain_order {insts second_stage followers} {
  set ordered {}
  foreach inst $insts {
    if {[dict exists $followers $inst]} {
      continue
    }
    lappend ordered $inst
    if {[dict exists $second_stage $inst]} {
      lappend ordered [dict get $second_stage $inst]
    }
  }
  return $ordered
}

# North on the west half, south on the east half
proc up_and_down {insts} {
  set by_x {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend by_x [list $x $y $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  set route {}
  foreach entry [concat $west $east] {
    lappend route [lindex $entry 2]
  }
  return $route
}

# PARTITION
set chains [dict create]
set clk_flops {}
foreach inst [dict get $flops clk] {
  if {![dict exists $followers $inst]} {
    lassign [centre $inst] x y
    lappend clk_flops [list $x $inst]
  }
}
set clk_flops [lsort -integer -index 0 $clk_flops]
set count [llength $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  set band {}
  foreach entry [lrange $clk_flops $first $last] {
    lappend band [lindex $entry 1]
  }
  dict set chains $chain [chain_order [up_and_down $band] $second_stage $followers]
}
set cfg_flops {}
foreach inst [dict get $flops cfg_clk] {
  if {![dict exists $followers $inst]} {
    lappend cfg_flops $inst
  }
}
dict set chains $cfg_chain [chain_order [up_and_down $cfg_flops] $second_stage $followers]

# Buffer for a scan port, placed at the port's pin; detailed placement
# legalizes it.
proc port_buffer {name bterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# STITCHING
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  if {[llength $members] == 0} {
    utl::error FLW 933 "Scan chain $chain is empty."
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }

  # Each scan port meets one buffer of its own, placed at the pin, so that
  # no port drives or is driven by logic directly.
  set in_buffer [port_buffer "scan_in_buffer_$chain" $scan_in]
  set chain_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $chain_net

  set previous $chain_net
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out comes from a tie cell in the netlist: move the port to the end
  # of the chain, behind a buffer, since the last flop's output also feeds
  # logic.
  $scan_out disconnect
  set out_buffer [port_buffer "scan_out_buffer_$chain" $scan_out]
  set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  $scan_out connect $out_net
  utl::info FLW 934 "Scan chain $chain: [llength $members] flops."
}

# Tie cells and buffers left without a load
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

# CHAIN LIST
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  foreach inst [dict get $chains $chain] {
    puts $report "$chain [$inst getName]"
  }
}
close $report
