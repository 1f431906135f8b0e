# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed an M5 and M6 mesh. M7 straps join M6 to the M8 and
# M9 mesh, whose M9 straps are the block's supply pins.
#
# Pitches come from the static drop map (sign-off's solver and resistances,
# the workload's power with 3 mW on every macro, sources on the M9 straps),
# solved on the routed database of the first full run with the grid rebuilt
# (run record "Power grid from the drop map"):
#   first grid: M5/M6 at 10.8 um, M7 and M8/M9 at 21.6 um, 2 um macro halo: 3.98% VDD
#   M8/M9 at 10.8 um: 3.10%;  M7 at 10.8 um: 2.81%;  M5/M6 at 5.4 um: 2.19%
#   M5/M6 at 5.4 and M8/M9 at 10.8 um: 1.72%, its worst point on the first
#   row above a macro, whose rail the 2 um macro halo had cut off the M5 mesh
#   the same with a 1 um halo: 1.15% VDD, 1.10% VSS (this grid)
# M7 stays at 21.6 um to leave its tracks to signals (at 10.8 um it would
# take the drop to 0.63%).
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 6.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays between the upper straps break the cut spacing
# rules (V6 at 34 nm apart against 45, and the V8 array), so the cut pitch is
# given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ARRAY MACROS
# M5 straps over each macro land on its M4 supply rails. They keep 1.5 um
# away from both side edges, so the router can still reach the M4 pins
# whichever way the macro faces.
set macro_halo {1.0 1.0 1.0 1.0}
define_pdn_grid -name arrays -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo $macro_halo -grid_over_boundary

add_pdn_stripe -grid arrays -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.88 \
  -number_of_straps 7
add_pdn_connect -grid arrays -layers {M4 M5}
add_pdn_connect -grid arrays -layers {M5 M6}
