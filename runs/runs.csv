run,stage,wns_ps,tns_ps,hold_ps,failing_endpoints,gpl_overflow,congested_tiles_pct,drc,core_um2,cell_area_um2,placed_utilization_pct,note
unfinished_rtl_place,3_place,-136.9,-92329.2,-0.2,,0.099,0.62,not routed,29251,7666.4,55.4,RTL before hand-over; queue entry compare to the other bank's queue
handed_over_rtl_place,3_place,8.9,0.0,0.3,,,,not routed,29142,,55.1,logs overwritten by later runs
edited_rtl_place,3_place,-36.3,-1441.7,2.6,,,,not routed,29142,,55.1,RTL edited after hand-over; run by make early
ci_place,3_place,-44.7,-820.3,2.8,54,0.099,0.46,not routed,29251,7567.2,55.1,make ci; bank 0 issue decision into bank 1 queue pointers
ways10_before_fix_place,3_place,-25.8,-710.0,-2.7,49,0.0998,0.48,not routed,25793,,,committed RTL before the issue fix; bank 1 queue head
ways10_before_fix_cts,4_cts,,,,,,,not routed,25793,,,LVT BUFx12 tree and ICGx1; insertion 355.5 ps; skew 45.5 ps; 3364 hold buffers
ways10_before_fix_grt,5_1_grt,,,,,,,not routed,25793,,,global route overflow 0 at 20.6% usage; detailed route not finished
rtl_1921_place,3_place,13.5,0.0,3.0,0,,0.71,not routed,26161,,55.2,RTL of 19:21 with the fix in progress
rtl_2016_place,3_place,20.6,0.0,-1.7,0,0.0997,0.36,not routed,25998,,,RTL of 20:16 with the fix
rtl_2016_cts,4_cts,,,,,,,not routed,25998,,,SLVT BUFx12 tree and ICGx4; insertion 315.9 ps; skew 44.4 ps; SLVT 1.9%; 3762 hold buffers
fix_3f50dfd_place,3_place,2.1,0.0,1.0,0,0.0985,0.61,not routed,26065,,54.9,committed issue fix; bank 1 queue pointers
fix_3f50dfd_cts,4_cts,10.6,0.0,15.0,0,,,not routed,26065,,,SLVT BUFx12 tree and ICGx4; insertion 316.3 ps; skew 67.2 ps; SLVT 1.8%; 3828 hold buffers; slack after repair with 10 and 15 ps margins
fix_3f50dfd_grt,5_1_grt,10.9,0.0,15.0,0,,,not routed,26065,,,global route overflow 0 at 20.4% usage; slack after repair with 10 and 15 ps margins; 134 more hold buffers
first_signoff,6_final,-0.7,-1.0,met,2,,,0 judged (20461 stock-rule markers),26065,,,make signoff from a clean clone of f1b8f3c on the earlier routed database; netlist from an uncommitted RTL (rtl check fails); IR drop 3.98% VDD and 3.35% VSS; 9 slew pins; 5 unbuffered scan ports
signoff_0a6becb,6_final,met,0.0,met,0,,,0 judged (stock-rule markers aside),26100,,,make signoff from a clean clone of 0a6becb; slack passes in both modes at every corner; IR drop 3.93% VDD and 3.32% VSS; 12 slew pins; 6 unbuffered scan ports; rtl comparison fails on merged registers
freeze_place,3_place,3.0,0.0,20.9,0,0.0999,0.58,not routed,26583,,55.3,freeze netlist (every RTL register kept); grid from the drop map; scan ports buffered; flow slew target 280 ps
freeze_cts,4_cts,,,,,,,not routed,26583,,,insertion 316.9 ps and skew 57.4 ps estimated from placement; SLVT 1.7%; 3974 hold buffers
freeze_grt,5_1_grt,9.5,,,0,,,not routed,26583,,,global route overflow 0 at 21.0% usage; slack after repair with 10 and 15 ps margins; 191 more hold buffers
freeze_route,5_2_route,,,,,,,0 (router),26583,,,detailed route 48.4 min on eight threads; 14911 markers after the first pass
freeze_trial_signoff,6_final,3.0,0.0,-0.8,1,,,0 judged (31786 stock-rule markers),26583,8099.5,57.3,ECO skipped by hand; hold misses at FF by 0.8 ps (scan_in[1] to a chain's first flop); IR drop 1.07% VDD and 1.03% VSS; every other check passes
freeze_eco_patchless,6_final,,,,,,,7878+ routing markers,26583,,,ECO database written after extraction dropped the router's patches; routing drc and lvs fail; run stopped before faults
freeze_signoff,6_final,0.7,0.0,6.7,0,,,0 judged (31568 stock-rule markers),26583,8099.6,57.3,make signoff of f2968ef with the ECO (one hold buffer; every signal net routed again); SIGNOFF PASS with 28 checks passed; IR drop 1.07% VDD and 1.02% VSS
vt_swap_signoff,6_final,29.9,0.0,6.7,0,,,0 judged (31568 stock-rule markers),26583,8099.6,57.3,302 cells on setup paths under 30 ps swapped from LVT to SLVT on the ECO database without rerouting; make signoff of c467949 from the ECO stage on; SIGNOFF PASS with 28 checks passed; SLVT 2.3%
final_full_signoff,6_final,29.9,0.0,6.7,0,,,0 judged (31568 stock-rule markers),26583,8099.6,57.3,make signoff of 49406fa in a fresh clone with an empty build folder on eight threads (2 h 47 min); ECO one hold buffer; 302 cells swapped to SLVT; SIGNOFF PASS with 29 checks passed (record 20 of 20); figures equal to the c467949 run
release_signoff,6_final,30.5,0.0,7.3,0,,,0 judged (31516 stock-rule markers),26583,8099.6,57.3,make signoff of 2eb8832 in a clean clone with an empty build folder on eight threads on the fixed outline; ECO tried incremental routing twice (DRT-1231 then 169 violations around the clock root) and routed in full; 316 cells swapped to SLVT; SIGNOFF PASS with 28 checks passed and the die_area_um2 goal; release 1.0
eco_ndr_trial,5_4_eco,2.2,,8.0,,,,0 router violations,26583,,,incremental ECO on a copy of the release run's routed database with the 14 nets that carry a non-default rule routed again: 60400 nets kept their wires and detailed routing ended clean in 3 iterations and 17 min; figures before the SLVT swap; not signed off
pins_buffers_place,3_place,-22.6,-40.9,19.8,2,,,not routed,26583,,55.3,make place of 6920b9e (pin plan and port buffers) on four threads; placement parasitics; worst path binv_ack through its BUFx2 at the pin; flow setup +11.7 ps after the clock tree
eco_trials_1_0_database,5_4_eco,,,,,,,2 router violations,26583,,,incremental ECO trials on a copy of the release 1.0 routed database: hold to 15 ps took 147 buffers and ran out of memory at 25 markers; hold to 14 ps took 30 buffers and left 2 M2 shorts against kept wires at iteration 8 and at 20; not signed off
integrated_first_signoff,6_final,40.0,0.0,6.7,0,,,0 judged (31611 stock-rule markers),26583,8138.2,57.5,make signoff of 0105bec in a clean clone on eight threads (166 min); ECO try 1 DRT-1231 and try 2 9 violations then full route; 163 cells swapped to SLVT; SIGNOFF PASS with 28 checks passed; not the release
release_1_1_signoff,6_final,43.8,0.0,1.9,0,,,0 judged (31753 stock-rule markers),26583,8138.2,57.5,make signoff of 5d925f1 in a clean clone with an empty build folder on eight threads (141 min); ECO incremental on try 3 with 60032 nets kept and 144 routed again; 133 cells swapped to SLVT; SIGNOFF PASS with 28 checks passed and the die_area_um2 goal; release 1.1
hold_trials_1_1_database,5_4_eco,4.5,,7.2,,,,1 router violation,26583,,,ECO hold-round trials on a copy of the release 1.1 build from its routed database: round 1 with the fast reference routed clean on try 3 (hold 4.3 ps); round 2 by repair_timing to 17 ps took 1368 buffers (stopped); to 14 ps routed on try 1 with hold 7.2 ps; endpoint buffers left 1 short on try 1 and were stopped before try 2; flow figures; not signed off
release_1_1_1_signoff,6_final,43.8,0.0,14.0,0,,,0 judged (31757 stock-rule markers),26583,8139.7,57.5,make signoff of 258d621 in a clean clone with an empty build folder on eight threads (136 min); ECO in two hold rounds: round 1 incremental on try 3 (157 nets routed again) and round 2 on try 2 (12 endpoint buffers; 38 nets routed again); 133 cells swapped to SLVT; SIGNOFF PASS with 28 checks passed and the die_area_um2 goal; release 1.1.1
release_1_2_candidate_patch,6_final,43.8,0.0,14.0,0,,,0 judged (31761 stock-rule markers),26583,8139.7,57.5,make signoff SIGNOFF_ARGS=--record of the release 1.2 tree in this session's build folder (not a clean clone): base 258d621 by its own make (resumed once after a dry run wrote its later stamps); patch of eco/ecc_last.tcl from spare groups c0_r4 and c1_r4 routed on its fourth development try with the clock trunks' rules lifted (0 violations); masks M1 to M6 changed; SIGNOFF PASS with 30 checks passed; not the release
release_1_2_signoff,6_final,38.4,0.0,14.0,0,,,0 judged (31846 stock-rule markers),26583,8148.2,57.5,make signoff SIGNOFF_ARGS=--record of 6641a05 in a clean clone with an empty build folder on eight threads (146 min); RTL with ECC_LAST clearable and the register port mended for a clk-domain reset laid out anew; ECO round 1 incremental on try 2 (80 nets routed again) and round 2 on try 1 (7 endpoint buffers; 28 nets); 151 cells swapped to SLVT; SIGNOFF PASS with 28 checks passed and the die_area_um2 goal; --release SIGNOFF PASS with 29 (record 20 of 20); release 1.2
release_1_3_signoff,6_final,33.4,0.0,13.8,0,,,0 judged,26583,8149.9,57.5,make signoff SIGNOFF_ARGS=--record of 019ff13 in a clean clone with an empty build folder on eight threads (150 min); register-port RTL laid out anew; ECO round 1 on try 2 (27 hold buffers) and round 2 on try 2 (29 endpoint buffers); 194 cells swapped to SLVT; SIGNOFF PASS with 28 checks passed and the die_area_um2 goal; --release SIGNOFF PASS with 29 (record 20 of 20); release 1.3; stock-rule marker count not kept from this run (30868 in the rerun of 5511ec6)
rerun_5511ec6_signoff,6_final,33.4,0.0,13.8,0,,,0 judged (30868 stock-rule markers),26583,8149.9,57.5,make signoff SIGNOFF_ARGS=--record of 5511ec6 (no build input changed from 019ff13) in a clean clone with an empty build folder on eight threads (about 165 min); ECO rounds on their second tries as in release 1.3; SIGNOFF PASS with 28 checks passed; runs/signoff.csv and both pictures byte for byte as release 1.3's; the database that the integration notes' release 1.3 figures were read from
release_1_3_1_signoff,6_final,33.4,0.0,13.8,0,,,0 judged (30868 stock-rule markers),26583,8149.9,57.5,make signoff SIGNOFF_ARGS=--record of 058c2df (integration notes only changed from 019ff13) in a clean clone with an empty build folder on eight threads (173 min); SIGNOFF PASS with 28 checks passed and the die_area_um2 goal; runs/signoff.csv pictures and worst paths byte for byte as release 1.3's; --release SIGNOFF PASS with 29 (record 20 of 20); release 1.3.1
