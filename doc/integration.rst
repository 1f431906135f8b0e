Integration notes
=================

The slice is delivered as one flat hardened block, ``sf_slice``, for the
coherent interconnect's top level. Four copies are placed, one per slice, each
with its own ``slice_id`` strap. The ports and their protocols are in the
interface note (Snoop-filter slice interface), which also holds the rules that
the home node and the SoC must keep. This note covers what the top level needs
to place, clock, power and time the block.

Views
-----

``make views`` writes the hand-off views under ``build/flow/views/`` from the
routed database, and checks that each is there, names ``sf_slice`` and, for the
timing models, has clock-to-output, setup and hold arcs from ``clk``:

=============================  ============================================================
View                           Use
=============================  ============================================================
``sf_slice.gds``               layout, with the macros' and cells' layouts merged
``sf_slice.lef``               abstract for placement and routing at the top
``sf_slice_slow.lib``          timing model at SS (slow libraries and the macro's view)
``sf_slice_fast.lib``          timing model at FF
``sf_slice.v``                 final netlist with scan stitched
``sf_slice.spef``              parasitics extracted by the flow (one set of rules)
``sf_slice_func.sdc``          the ``func`` constraints, standalone: read on the routed
                               database and written out by ``write_sdc`` (times in ps)
``sf_slice_shift.sdc``         the ``shift`` constraints, standalone, written the same way
``constraints/*.sdc``          the block's constraints as kept in the repository
=============================  ============================================================

The timing models are written in the ``func`` mode, so ``scan_en`` has no arcs.
Each corner is written in a session of its own with only its libraries loaded,
because with both loaded the fast model took the slow clock-to-output, which
hides hold misses at the top. The SDC used for the models has no driving cell,
which would otherwise add its delay to every arc. Both effects were measured on
the routed database of the first sign-off run: 468 ps against 283 ps of fast
clock-to-output at ``rsp_valid``, and 17 ps at the slow corner. The views check
holds every output's fast clock-to-output under 80% of the slow one (63% at
most on the signed-off block, 99% to 100% for a fast model written with both
corners loaded; run record "Threshold-voltage swap after the ECO"). The repository's SDC files source ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which comes with the ``signoff`` command and picks the
register whose clock arrives nearest the tree's mean as the reference of every
port delay. ``sf_slice_func.sdc`` and ``sf_slice_shift.sdc`` name that register
themselves (``-reference_pin``) and source nothing, so they serve without that
command.

Placement and pins
------------------

- The block is a landscape rectangle: a die of 197.127 x 141.893 um around a core
  of 193.050 x 137.700 um (1.40:1), fixed at RTL freeze.
- ``req_*`` enter on the south half of the east edge and ``rsp_*`` and
  ``slice_id`` on its north half, facing the home node. ``binv_*`` are on the
  north edge east of the bank 1 macro row, ``cfg_*`` in the centre of the west
  edge, ``clk`` and ``rst_n`` at the southwest corner and ``scan_*`` on the south
  edge east of the bank 0 row.
- Signals use M1 to M7. The block's supply pins are on M9, and the top must
  reach them from its own M9 grid or bumps.

Clocks and resets
-----------------

- ``clk`` must arrive at the southwest corner, where the interconnect's clock
  spine ends. The block's own tree has an insertion delay of at most 350 ps and a
  skew of at most 80 ps at the slow corner, macro clock pins included, and the
  top must balance its other ``clk`` sinks against that insertion.
- ``cfg_clk`` (200 MHz) is asynchronous to ``clk``. Every crossing between them
  is inside the block.
- ``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and synchronized
  inside. Either may be asserted alone. Before ``rst_n`` is released every way
  pair's arrays must be powered, the clusters must hold no line of the slice, and
  every back-invalidation must have been acknowledged or cancelled.
- Scan: ``scan_en`` high shifts the eight chains at up to 100 MHz, chains 0 to 6
  on ``clk`` and chain 7 on ``cfg_clk``. ``scan_en`` is 0 in functional mode.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the block's registers.

=========================  ===========  ============  ======================================
Ports                      Outside      Clock         Inside the block
=========================  ===========  ============  ======================================
``req_*``, ``rsp_*``,      445 ps       ``clk``       straight to or from a flop in the east
``slice_id``                                          strip
``binv_*``                 610 ps       ``clk``       from the output register beside the
                                                      north pins
``cfg_*``                  2.5 ns       ``cfg_clk``   flops of the register port
``scan_*``                 40%          own clock     chain ends
=========================  ===========  ============  ======================================

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs load 4 fF in the block's
constraints.

Power
-----

- One supply pair, with the grid up to M8 and M9. The static drop limit of 2% a
  rail is shared between the block and the top, so the top's own drop to the
  block's M9 pins adds to the block's figure in the run records.
- A drained way pair's macros are clock-gated with chip select held low. Powering
  their arrays off belongs to the SoC, and the arrays of a pair whose drain failed
  must stay powered until the pair is enabled again.
