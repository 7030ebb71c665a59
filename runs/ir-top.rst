The top's IR drop
=================

The first two sign-off runs of the routed top read a static drop of 10.51% on VDD and 14.23% on
VSS, against the top's share of 2.4%, on the layout of the repair stage at commit ``2d8b212``
(runs/route-top.rst). This note finds where that drop comes from and what the grid change of
the repair stage gained.

The power that the analysis draws
---------------------------------

The sign-off's IR step drew 309.6 mW on the top (``power_mw`` of that run), of which 307.8 mW
was the partitions' power from their own runs: 76.9 mW for each bank, and nothing for the
ingress, whose own run was still going when the top's run reached its IR step. Of a bank's
76.9 mW, 71.4 mW is its twelve register files (``power/instances.tsv`` of the bank's run):

================================== ================ ================
per macro                          128x64 (8)       32x46 (4)
================================== ================ ================
internal power from the kit's view 4.58 mW          4.58 mW
leakage from the kit's view        0.13 mW          0.13 mW
the specification's estimate       1.6 mW           0.5 mW
counted by the sign-off            6.31 mW          5.23 mW
================================== ================ ================

The kit's view charges 1.345 pJ on each edge of ``rclk`` and of ``wclk``, and both clocks run
free at 850 MHz, which gives 4.57 mW for every macro whether it is read or written. The
sign-off's ``macro_mw`` setting, which the limits set to the specification's estimates, is added
to that figure rather than used in its place. So the 48 macros count 286 mW where the
specification's estimates give 59 mW, and a bank at the estimates would draw 20.4 mW.

Where the drop was
------------------

The sign-off's voltage map of the ``2d8b212`` layout, as the worst drop of the top's own cells in
tiles of 40 by 20 um, put the top's cells at up to 37 mV on VDD and 82 mV on VSS, worst along
the south edge for VSS, and the banks' supply nodes at 62 to 74 mV on VDD and 77 to 100 mV on
VSS. The bumps of each rail stand 50 um apart, with four VDD rows and three VSS rows, and every
bump feeds one M9 strap of 1.6 um. The M8 and M9 straps of each rail were 25 um apart.

We then ran the sign-off's IR step of that run by hand on the same layout, each time with one
thing changed: a layer's resistance cut to a quarter, or the banks' power set to the
specification's estimates. Figures are the worst drop in % of 0.7 V:

====================================================== =========== ===========
change                                                 VDD         VSS
====================================================== =========== ===========
none (the sign-off run)                                10.51       14.23
M8 and M9 at a quarter of their resistance             .           7.68
M5 to M7 and their vias at a quarter                   .           8.70
V7 and V8 at a quarter                                 .           13.95
banks at the specification's estimates                 2.79        3.78
as above, and M8 and M9 at a quarter                   1.68        2.03
as above, M8 alone at a quarter                        .           3.30
as above, M9 alone at a quarter                        .           2.37
as above, M8 and M9 at half                            .           2.68
====================================================== =========== ===========

So most of the drop follows from the power that the analysis counts, and at the specification's
estimates the M8 and M9 straps, M9 first, carry most of the rest. The vias between the upper
layers matter little.

The finer upper mesh
--------------------

The repair stage now adds straps of each rail on M8 and M9 at a quarter of the grid's pitch,
with pdngen's width and via arrays where they cross their rail's M7, M8 and M9 straps, and
leaves out those that would come within 0.4 um of a strap of either rail (doc/flow.rst, *Power
grid*). A first version copied every strap of the grid, also two that pdngen had set off its
pitch, and so overlapped the rails on M8; the sign-off's lvs caught that. On the final database
of ``2d8b212`` the corrected section added 21 M8 and 43 M9 straps a rail, 492 (VDD) and 562
(VSS) vias between M7 and M8 and 1,603 between M8 and M9 a rail, and check_power_grid found every
shape connected. With the first version's straps, the sign-off's IR step of ``2d8b212`` rerun by
hand read:

====================================================== =========== ===========
power                                                  VDD         VSS
====================================================== =========== ===========
as the sign-off counts it (309.6 mW)                   4.67        4.47
banks at the specification's estimates                 1.24        1.18
====================================================== =========== ===========

Sign-off with the finer mesh
----------------------------

The final database of the repair stage of ``2d8b212`` with the corrected mesh (commit
``c7133d6``), with the ingress of ``f111401`` in its GDS, went through ``signoff run
signoff/sau_top.toml -j 4 --record``::

    OPEN  ir           0 of 2 items passed, 4787 s
            fail drop/VDD: 4.8696 % (at most 2.4), 34.1 mV at g_bank[0].u_bank (57.287, 98.962)
            fail drop/VSS: 4.4997 % (at most 2.4), 31.5 mV at g_bank[2].u_bank (57.095, 37.124)
            note: static, with ideal supplies: VDD at the 288 points of power.sources; VSS at the 189 points of power.sources

Its power step counted each bank at its own run's 76.94 mW and noted that the ingress's power
is only what its Liberty view and ``macro_mw`` state, which is nothing, so the ingress's 6.7 mW
(its own run) are left out. Its IR step, rerun by hand with the banks at the specification's
estimates (20.36 mW each) and the ingress at 6.7 mW, read 1.30% on VDD and 1.19% on VSS.

========================================= =============== ===============
layout, power                             VDD             VSS
========================================= =============== ===============
25 um mesh, as counted                    10.51%          14.23%
finer mesh, as counted                    4.87%           4.50%
finer mesh, the specification's estimates 1.30%           1.19%
========================================= =============== ===============

With the bank's own drop (0.49% and 0.54%, runs/bank-eco.rst) the sum at the specification's
estimates is 1.8% on VDD and 1.7% on VSS, within the 3% per rail; as counted it is 5.4% and 5.0%.
The check stays open. At the power that it counts, 2.4% would need less clock energy in the
macros, by gating each macro's clocks on its enables, which the sustained workload would still
keep busy on most cycles, and more grid over the banks, where M6 and M7 also carry the eviction
buses. Neither was tried.
