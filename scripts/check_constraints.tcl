foreach name {SF_DB SF_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_constraints: $name is not set to an existing file"
    exit 1
  }
}

# DESIGN
source build/platform/asap7/liberty_suppressions.tcl
set platform_libs [glob -nocomplain build/platform/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib* \
                     build/platform/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*]
if {[llength $platform_libs] == 0} {
  puts "check_constraints: no slow-corner Liberty in build/platform/asap7"
  exit 1
}
foreach lib [lsort $platform_libs] {
  if {![string match "*FAKE*" $lib]} {
    read_liberty $lib
  }
}
read_liberty build/platform/asap7/lib/NLDM/fakeram_256x64.lib
read_db $::env(SF_DB)

# CONSTRAINTS
utl::redirectStringBegin
set failed [catch {source $::env(SF_SDC)} message]
set text [utl::redirectStringEnd]
puts -nonewline $text
if {$failed} {
  puts "check_constraints: reading $::env(SF_SDC) stopped: $message"
  exit 1
}
set warnings [regexp -all -line {^(\[WARNING|\[ERROR|Warning|Error)} $text]

# ENDPOINTS
# In shift mode OpenSTA passes no clock edge through a clock gate whose SE is
# held at 1, so the registers behind the gates read as unconstrained. That
# mode's endpoints (SF_ENDPOINTS=0) are left to sign-off, which times them.
set mode [file rootname [file tail $::env(SF_SDC)]]
if {[info exists ::env(SF_ENDPOINTS)] && $::env(SF_ENDPOINTS) == 0} {
  if {$warnings > 0} {
    puts "check_constraints: $mode: $warnings warnings reading the constraints"
    exit 1
  }
  puts "check_constraints: $mode: every constraint matched, endpoints not checked in this mode"
  exit 0
}
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_text [utl::redirectStringEnd]
puts -nonewline $setup_text
set setup_faults [regexp -all -line {^(\[WARNING|\[ERROR|Warning|Error)} $setup_text]

# The spare flops have their clock tied low, so they are the only unclocked
# registers allowed. Any other pin in that list is a fault.
if {[regexp {Warning: There are ([0-9]+) unclocked register/latch pins\.\n((?:[ \t]+\S+\n?)*)} $setup_text -> count listed]} {
  set spare_clocks [regexp -all -line {^\s+spare_c[0-9]+_r[0-9]+_[a-z0-9]+/CLK\s*$} $listed]
  if {$spare_clocks == $count} {
    incr setup_faults -1
    puts "check_constraints: $mode: $count unclocked register pins, all of them spare flops' clocks tied low"
  }
}

if {$warnings > 0 || $setup_faults > 0} {
  puts "check_constraints: $mode: $warnings warnings reading the constraints, $setup_faults from check_setup"
  exit 1
}
puts "check_constraints: $mode: every constraint matched and every endpoint is constrained"
