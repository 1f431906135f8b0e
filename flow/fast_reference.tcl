# INPUT BUDGETS AT THE FAST CORNER
# Sourced by the ECO and swap stages, which load both corners, once the
# flow's SDC and the SPEF are read. The SDC references every input budget to
# the register whose clock arrives nearest the mean arrival ('signoff help
# timing'). With both corners loaded, and before the SPEF is read, the helper
# picks one register for both corners, while sign-off times one corner at a
# time on extracted parasitics and picks its own register at the fast corner.
# On the database of the release 1.1 run the flow's register saw the clock
# 2.6 ps later at the fast corner than sign-off's, so the flow read hold from
# every input port 2.6 ps better than sign-off did. Each input's minimum
# delay is therefore referenced again, with -add_delay, to the register that
# sign-off picks at the fast corner, ranked as the helper ranks them.
#
# OpenSTA keeps one reference pin for a port's delays of one clock edge, so
# the maximum delays move to that register as well. On the same database
# that read setup from req_addr[13] 5.8 ps better at the slow corner. These
# stages repair no setup, and the swap stage works on paths under 30 ps of
# setup slack, while every clk input had more than 43.8 ps at sign-off.
proc sf_fast_reference_inputs {{corner fast}} {
  set sdc [file join $::env(RESULTS_DIR) sf_fast_reference.sdc]
  write_sdc -no_timestamp $sdc
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  file delete $sdc
  # Ports by clock, from the minimum input delays that carry a reference pin.
  set ports [dict create]
  foreach line [split $text "\n"] {
    if {![string match "set_input_delay *" $line] || [string first "-reference_pin" $line] < 0} {
      continue
    }
    if {![regexp {^set_input_delay\s+(\S+)\s+-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> delay clock reference]
        || ![regexp {\[get_ports \{(.+)\}\]$} $line -> names]} {
      utl::error FLW 974 "fast reference: line not parsed: $line"
    }
    if {[string first "-max" $line] >= 0} {
      continue
    }
    if {$delay != 0} {
      utl::error FLW 974 "fast reference: a minimum input delay of $delay, not 0, in: $line"
    }
    foreach name $names {
      dict set ports $clock $name 1
    }
  }
  if {[dict size $ports] == 0} {
    utl::error FLW 974 "fast reference: the SDC sets no minimum input delay with a reference pin"
  }
  dict for {clock names} $ports {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} {
      utl::error FLW 974 "fast reference: no mean arrival of $clock at the $corner corner"
    }
    set mean [dict get $means $corner]
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} {
        continue
      }
      lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
    }
    if {[llength $ranked] == 0} {
      utl::error FLW 974 "fast reference: no register of $clock to reference"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    set port_list [get_ports [dict keys $names]]
    set_input_delay -min 0 -clock [get_clocks $clock] -reference_pin $pin -add_delay $port_list
    utl::info FLW 975 [format "fast reference: %d inputs of %s also referenced to %s, %.1f ps from the mean at the %s corner" \
      [llength $port_list] $clock $label [expr {$off * 1e12}] $corner]
  }
}
