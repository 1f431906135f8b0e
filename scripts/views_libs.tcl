# The cell libraries of one corner, LVT and SLVT, and the macro's view, for
# the hand-off scripts. The caller sets corner to slow or fast.
switch $corner {
  slow { set process SS }
  fast { set process FF }
  default {
    puts "views: SF_CORNER must be slow or fast, not $corner"
    exit 1
  }
}
set platform build/platform/asap7
if {[info exists ::env(SF_PLATFORM)]} {
  set platform $::env(SF_PLATFORM)
}
source $platform/liberty_suppressions.tcl

set libs {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    if {[llength $found] != 1} {
      puts "views: expected one $group $vt $process library in $platform, found [llength $found]"
      exit 1
    }
    lappend libs {*}$found
  }
}
# The array model is in ns and pF, so it is read after the cell libraries,
# which set the session's units to ps and fF. It has a typical view only.
lappend libs $platform/lib/NLDM/fakeram_256x64.lib
foreach lib $libs {
  puts "views: $corner: read_liberty $lib"
  read_liberty $lib
}
