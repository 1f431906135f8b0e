Release 1.2 candidate: the ECC_LAST patch from spare cells
==========================================================

This record covers the development run of the metal-only ECO that makes
ECC_LAST clearable, with an overwritten bit (design review, finding 26). It
is not a release run, and the patch was not released: release 1.2 also mends
the register port's clk-domain reset (finding 27), which needs flops with an
asynchronous clear that no spare group holds, so release 1.2 was laid out anew
(run record "Release 1.2"). The patch's scripts run at commit a4a21fc.

Base
----

- We built release 1.1.1 from commit 258d621's own tree and make in
  ``build/base`` (``make base``). Its stamps are content hashes, and the
  stages repeated the release 1.1.1 run: ECO round 1 routed on its third try
  (157 nets again), round 2 on its second (hold 14.0 ps), and 133 cells were
  swapped to SLVT.
- The run was resumed once. A dry run (``make -n``) of a target that depends
  on the base ran the base tree's stamp rules, whose sub-makes run under
  ``-n`` while the stamps are still written, so the base's make skipped the
  ECO, swap and final stages after routing. We removed those three stamps
  and ran the base's make again, from the routed database. ``make base`` now
  runs under a lock and refuses a dry run.
- The final DEF's SHA-256 is
  ``271f40b68b809549eb437fdb4f78660e45031f17531952f22fb2a16e06924118``.
  A second build in another folder was started to compare it with and was
  stopped after 30 minutes to free memory for the routing tries below, so
  the two-build comparison is still open.

Patch
-----

``eco/ecc_last.tcl`` names every connection. It takes eight cells of the two
groups nearest the registers: ``c0_r4`` by the register port (INV, NOR2,
AO22) and ``c1_r4`` by ECC_LAST (NOR2, NAND2, AOI21, AO22 and the SDFH flop).

===============================  ==========================================================
Function                         Cells
===============================  ==========================================================
clear = write and word 4         ``c0_r4_inv`` on the existing write decode, ``c0_r4_nor2`` with the existing word-4 decode
valid next state                 ``c1_r4_nor2`` (valid and not clear) into the OA21 before ``last_valid``
overwritten flop                 ``c1_r4_nand2``, ``c1_r4_aoi21``, ``c1_r4_ao22`` (reset), ``c1_r4_sdfh``
read data bit 14                 ``c0_r4_ao22`` on the B2 input of the OAI22 before ``hold_rdata[14]``
===============================  ==========================================================

The flop takes its clock from ``clknet_leaf_132_clk_regs``, the leaf net
with a sink 0.65 um from its clock pin. Its SE and SI stay on the group's
tie net, so it is on no scan chain. No cell was added, removed, moved or
resized. Eighteen nets changed pins (8 new, 8 existing signal nets, the leaf
net and the two tie nets) and got guides over their pins' gcells on M1 to M4
alone. None of them had wires above M4 in the base.

Routing tries
-------------

The stage in the release commit routes in one try. Reaching it took four
development tries on this base:

======  ==========================================================  ===========================================
Try     Setting                                                     Result
======  ==========================================================  ===========================================
1       ``-top_routing_layer M4`` on ``detailed_route``             stopped: ``DRT-0509`` (option withdrawn)
2       ``set_routing_layers -signal M2-M4``                        stopped: ``DRT-0415 Net binv_ack already has routes`` (ports on M5 above the range)
3       M2 to M7, guides on M1 to M4, kept nets unchanged           7 markers left after 10 iterations, all between kept clock trunks and the rails
4       as 3, the 14 trunks' non-default rules lifted for routing   0 violations in 828 s (45, 9, 2, 0)
======  ==========================================================  ===========================================

The router rewrites the wires of every net with a non-default rule, kept or
not. With the rule in place (try 3, and a repeat that kept its database) it
dropped the TAPER of the via stacks at the trunks' pins, so those stacks took
the rule's width and came too close to the rails (``Metal Spacing`` on M1
and M2 at (8.07, 67.82), (34.75, 46.40), (60.63, 72.95) and (100.14, 69.94)
um). With the rule lifted (try 4) it writes the trunks' wires at the default
width. That is the stage as committed. It costs M5 and M6: the frozen check
run on every layer found 11 trunk nets changed on M5 and 2 on M6, and no via
from V4 up changed. A wire copy that would restore the trunks' own wires
after routing was tried and not finished (``dbWireDecoder::getRect`` has no
Tcl binding for its outputs).

Masks
-----

``make frozen-layers`` (the frozen check with every metal and via layer
listed) on the patched database:

- changed: M1, V1, M2, V2, M3, V3, M4, M5, M6;
- unchanged: V4, V5, V6, M7, V7, M8, V8, M9.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on this build (not a clean clone):
``signoff run signoff/sf_slice_eco.toml`` gave SIGNOFF PASS with 30 checks
passed (antenna, rebuilt, levels and record not applicable), among them
frozen (9 of 9: base layers, ports, pins, pin order, outline, M8, M9, V7,
V8), equiv (7,695 of 7,695 registers' next states proved equal to the
patched RTL's synthesis), rtl (0 differences in 64 random runs), gatesim on
the synthesized and patched netlists (22 of 22) and faults (4 of 4). After that run the configuration's ``[frozen]`` layers were widened to every
layer that the patch keeps (V4, V5, V6, M7, V7, M8, V8, M9), and ``signoff
run signoff/sf_slice_eco.toml --only frozen`` on the rebuilt database passed
13 of 13 items. The
project's scripts passed: clock report, floorplan check, scan shift through
all 8 chains, four-state check on the patched RTL, mutant proof.

======================================  ==================  ==================
Figure                                  1.1.1 (258d621)     1.2 candidate
======================================  ==================  ==================
Worst setup, func SS                    +43.8 ps            +43.8 ps
Worst hold, FF                          +14.0 ps            +14.0 ps
Clock insertion at SS, skew             295.3 ps, 69.8 ps   295.6 ps, 69.8 ps (7,637 sinks, the new flop included)
SLVT share                              2.0%                2.0% (1,211 of 60,479)
Static IR drop                          1.02% VDD           1.02% VDD
Worst slew, capacitance                 290 ps, 12.5 fF     290 ps, 12.5 fF
Power on the workload, TT               81.8 mW             81.8 mW
Die area                                27,970.9 um2        27,970.9 um2
Cells added, removed, resized, moved    n/a                 0, 0, 0, 0
Nets routed again                       n/a                 32 (``nets_rerouted``)
======================================  ==================  ==================

Insertion rose by 0.3 ps, from the new sink and the leaf net's new wiring.
``nets_rerouted`` counts the 18 changed nets and the 14 trunks that the
router rewrote. The floorplan check reports that, with the two groups used,
the farthest free point of the core lies 18.8 um from a complete unused
group (at (17, 71) um); the grid itself still reaches every point within
14.6 um.

``signoff run signoff/sf_slice_eco.toml --release`` on the rebuilt database,
with its own ``--out``, gave SIGNOFF PASS with 31 checks passed (record 20 of
20 against the development run's rows; antenna, rebuilt and levels not
applicable).

Views
-----

``make views`` on the rebuilt patched database passed: every view present,
no model more optimistic than the block's own timing by more than 1.0 ps
(largest excess -0.0 ps), no signal input over 4.0 fF (largest 1.38 fF,
``binv_ack``), clock inputs ``clk`` 9.20 fF and ``cfg_clk`` 3.38 fF, 198
signal pins in the interface list's order. The integration notes' generated
tables were not written again from this development build.

Not done in this session
------------------------

- The release run: ``make signoff`` from a clean clone with an empty build
  folder on eight threads, then ``signoff run --release`` and ``make views``
  on its database (both were run on this development build only), with the integration notes' generated tables written again
  from it.
- The comparison of two base builds' final DEFs.
- This run's sign-off database was overwritten by a repeat of try 3 and built
  again with try 4's stage, from the same base; the figures above are those
  of the sign-off run before that. The rebuilt database routed clean again
  (810 s), and the frozen check on every layer gave the same counts of
  changes on each layer (M1 18, V1 18, M2 24, V2 15, M3 30, V3 15, M4 27, M5
  11, M6 2). The patch picture is of the rebuilt database.
