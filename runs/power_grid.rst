Power grid from the drop map
============================

Both sign-off runs so far failed static IR drop with the first grid (M5 and M6
straps at 10.8 um, M7, M8 and M9 at 21.6 um, a 2 um halo around each macro in
the grid). The run of 0a6becb gave::

   fail drop/VDD: 3.9316 % (at most 2), 27.5 mV at hold10074 (47.763, 116.37)
   fail drop/VSS: 3.315 % (at most 2), 23.2 mV at hold10049 (47.763, 116.64)

Method
------

We took the routed database of the first sign-off run (3.98% VDD and 3.35% VSS
there), ripped up its grid (``pdngen
-ripup``), built each candidate grid in its place and solved it with the same
script, resistances, instance powers (the workload, 3 mW on every macro) and
sources (the M9 supply straps) that the sign-off's ir check had written for the
run. The signal wires stay as routed, so a candidate is only judged for drop,
not for routing. Each solve took about a minute on four threads.

The drop map of the first grid had its worst points in the pin channels between
the macro pairs, in the rows nearest the macro rows (up to 27 mV), while the
east strip stayed near 7 mV.

Results
-------

=====================================================================  =========  =========
Grid                                                                   VDD        VSS
=====================================================================  =========  =========
first grid                                                             3.98%      3.35% [1]_
M8 and M9 at 10.8 um                                                   3.10%
M7 at 10.8 um                                                          2.81%
M5 and M6 at 5.4 um                                                    2.19%
M8 and M9 at 10.8 um, M7 at 10.8 um                                    2.52%
M5 and M6 at 5.4 um, M8 and M9 at 10.8 um                              1.72%
the same, with M7 at 10.8 um                                           1.58%
M8 and M9 at 10.8 um, 1 um macro halo                                  3.08%
M8 and M9 and M7 at 10.8 um, 1 um macro halo                           2.27%
M5 and M6 at 5.4 um, M8 and M9 at 10.8 um, 1 um macro halo (chosen)    1.15%      1.10%
the same, with M7 at 10.8 um                                           0.63%
=====================================================================  =========  =========

.. [1] VSS from the sign-off run itself. This method gave the run's own VDD
   figure, 3.98%, for the first grid.

With the denser M5 and M6 mesh the worst point of the remaining 1.72% sat on
the first row above a south macro (12 mV, against 1 mV one row higher). The 2
um macro halo had cut the M5 straps short of that row's rail, so it was fed only
from its ends. A 1 um halo reaches it.

Decision
--------

The grid has M5 and M6 straps at 5.4 um, M8 and M9 at 10.8 um and a 1 um halo.
M7 stays at 21.6 um, because its tracks are the signals' top layer, and the
chosen grid already leaves 0.85 points below the limit. The denser M5 and M6
mesh takes about 6% of M5's tracks and 12% of M6's, against 3% and 6% before.

Not checked here: routing of the new grid, and the drop of the new netlist.
Both come from the next full run.
