The top on the split-leaf bank
==============================

The top rebuilt from its floorplan on the views of the bank with its far-sink leaf split at the
tree stage (commit ``ca02a0e``, ``runs/bank-gating.rst``, SIGNOFF PASS at ``348aeb1`` in the main
build) and of the signed-off ingress (``f608731``), with ``make top-final`` in the main build at
eight threads.

A free register leaf far from its registers
-------------------------------------------

The first build on these views (flow of ``72747e8``) reached the global route with setup at
+14.1 ps at SS, where the build of ``ddbfd88`` had +124.2 ps. Its worst path started at the
egress's ``read_pointer`` of bank 0, whose clock arrived at 571.5 ps with 234 ps of slew at SS::

  571.5  ^ u_egress.g_bank[0].u_fifo.read_pointer$_SDFFE_PN0P_/CLK  (slew 231.3 ps)
   14.1    slack (MET)

Reading the tree stage's database showed why. The builder had put the leaf
``clkbuf_2_1__f_clk_regs`` (BUFx16f) where its branch of the ungated tree ends, at
(179.2, 68.9) um, while its nine registers stand at x 202 to 228 um, y 155 to 168 um, 130 um
away. The placement of this build put all of the top's ungated registers in one cluster in the
band, and the builder's tree still spreads its four leaves over the die. The tree stage now moves
a leaf that drives only registers to their centre when it stands more than 20 um away
(``free_leaf_reach``, commit ``895e49f``). Three of the four leaves moved (32.5, 37.4 and 129.8
um), and at the global route the register's clock pin saw 21.2 ps and setup read +53.6 ps at SS.
That build was stopped in its detailed route, and the second build below took the repeater and
hold margin changes of runs/flat-top.rst as well.

Build
-----

Flow of ``8f10081`` (the leaf move, a repeater at each constant partition output, 5 ps more hold
margin at the partitions' clock pins):

=============== ======== ===================================================================
stage           ended    figures
=============== ======== ===================================================================
cts             01:51    setup +153.1 ps SS, 760 hold buffers
groute          02:16    setup +99.0 ps SS, hold +19.4 ps SS, +10.0 ps FF, no overflow,
                         2,287 design-rule buffers in 1,108 nets, 400 hold buffers
droute          02:44    4 router markers (M3 spacing against VSS)
eco (repair)    03:26    195 cells added, 11 resized, 468 nets routed again, 188 router markers
final           03:27    setup +77.5 ps SS, hold -0.5 ps FF (2 endpoints)
=============== ======== ===================================================================

The repair stage's detailed route stopped once on ``DRT-1231`` at
``u_egress.g_bank[2]...sector[240]/SE``, whose net lost its wires before the piece ran again, and
ended with 188 router markers (3,160, then 3,375, 377, ... 188), most of them M1 and M2 spacing
in the band east of the ingress as in the build of ``ddbfd88``. The sign-off's routing check
counts none of them.

Hold on the routed layout
-------------------------

The sign-off of that layout (``signoff run signoff/sau_top.toml -j 8 --record``, 31 minutes, in
the main checkout at ``348aeb1``) failed only ``slack`` and ``levels``::

  fail hold/func/FF: -0.0005 ns (at least 0), u_egress.evict_credit[2]$_SDFF_PN0_/QN to
    u_egress.g_bank[2].u_fifo.write_pointer$_SDFFE_PN0P_/SI; 2 of 10743 endpoints miss
  fail pending/*: nothing fails under the pending row sau_top:levels: remove the row
  SIGNOFF FAIL sau_top (not signed off): 27 passed; failed: slack, levels

Both paths are scan links between free registers on different leaves: the capture clock arrives
71 ps after the launch at FF. The repair stage had repaired them to +10 ps on its own estimate,
in which the new hold buffers' nets have no wires (``EST-0027``), and its route and the
extraction took 10.5 ps of that. The repair stage now ends with a Vt swap for hold on its routed
layout's own extraction (commit ``f32181d``): each cell on a path with less than 1 ps of hold at
FF takes the twin of the next slower Vt, which keeps its footprint and wires, unless setup
through it then keeps less than 10 ps at SS. On this layout it moved the two launching flops
from LVT to RVT::

  hold vt: round 1, 2 cells to a slower Vt, worst hold 6.3 ps at FF

The stage ran again from the same detailed route in a build folder of its own, at the same
eight threads; its route repeated the first one exactly (the same retry, the same 188 markers),
and the final stage read setup +77.5 ps at SS and hold +5.7 ps at FF.

.. image:: img/sau_top_layout.png

The signed-off top (``make top-image``, M2 to M7).

Sign-off
--------

``signoff run signoff/sau_top.toml -j 8 --record`` on that layout, in a checkout of ``c63bed2``
(``f32181d`` with the ``sau_top:levels`` row removed), with the bank's sign-off of ``348aeb1``
and the ingress's of ``f608731`` beside it (25 minutes)::

  levels sau_bank pass build/signoff/sau_bank/report.json says PASS
  levels sau_ingress pass build/signoff/sau_ingress/report.json says PASS
  SIGNOFF PASS sau_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are the top's rows in ``runs/signoff.csv``.

================================ ========================= ================================
figure                           gated banks (ddbfd88)     split-leaf bank (f32181d)
================================ ========================= ================================
setup at SS                      +75.6 ps                  +77.5 ps
hold SS / TT / FF                +29.2 / +16.7 / +9.9 ps   +9.6 / +13.0 / +5.0 ps
worst hold path at FF            a bank input register     ``in_data[28]`` into the ingress
clock pin slew at TT             not read                  22.7 ps
core clock port skew at SS       32.2 ps                   14.0 ps
clock skew (sign-off figure)     98.8 ps                   147.4 ps
power at TT                      134.4 mW                  134.5 mW (132.2 macros)
IR drop VDD / VSS                1.56% / 1.49%             1.56% / 1.48% (10.9 mV)
router markers, sign-off         0                         0
die                              368.32 x 188.73 um        368.32 x 188.73 um
================================ ========================= ================================

The outline goals pass (69,513 um2, aspect 1.95). The hold at SS is lower than on ``ddbfd88``
because the worst SS path is now a scan input into an egress entry (``scan_in[12]``), which the
top's hold repair pads to its 10 ps margin.

Partition clocks
----------------

The final stage's report of the partitions' clock pins against the top's registers (their flops
at the pin's arrival plus the view's insertion, SS, ps):

==================== ========= ========= ========= ==========
partition            pin       view      flops     off mean
==================== ========= ========= ========= ==========
bank 0               288.4     251.7     540.1     +31.3
bank 1               278.9     251.7     530.6     +21.8
bank 2               264.2     251.7     515.9     +7.1
bank 3               260.6     251.7     512.3     +3.5
ingress              260.3     316.9     577.2     +68.4
==================== ========= ========= ========= ==========

At the tree stage every partition stood within 5.0 ps of the top's registers (ingress +2.8 ps).
On the detailed route, before the repair stage, the ingress's feed arrived 90 ps later than the
tree stage timed it (pin 297.2 ps, +106.9 ps off the mean); the stage's SLVT twins for the five
feed repeaters took back 37 ps. The feed's route leaves the port along the channel and detours
through the band, as on ``ddbfd88`` (46 ps there). This offset is most of the flat skew below.

Own checks
----------

``make signoff-flat_timing signoff-flat_skew signoff-check_targets signoff-scan_shift_sim
signoff-xcheck_reset``, one after another, in the checkout of ``c63bed2`` on the three sign-off
folders above and the ECO revision's folder of ``9ff5be1``:

========================= ======= ============================================================
check                     status  figures
========================= ======= ============================================================
flat_timing               pass    setup +8.6 ps SS (a tag macro's read address in bank 1),
                                  hold +2.1 ps FF (the skid's ``entry_valid``), no pin over the
                                  slew limit in either mode
flat_skew                 fail    125.7 ps SS, 112.0 ps TT, 107.0 ps FF against 100 ps
check_targets             pass    bank placed 50.5%, ingress 52.3%, channels at most 11.968 um,
                                  SLVT 13.1%, IR 1.74% per rail, ECO 12.1% of the top's cells
scan_shift_sim            pass
xcheck_reset              pass
========================= ======= ============================================================

The flat slew of the constant ingress outputs and the flat hold gap at bank 0's input, the two
misses of the build of ``ddbfd88`` (``flat-top.rst``), are gone: bank 3's ``upd_op[1]`` is no
longer over the limit, and the hold repair's 5 ps more at the partitions' pins left the worst
flat hold at the ingress's skid. The flat skew runs from bank 3's ``s8_source[1]`` at 472.0 ps at
SS, the far sink that the bank's tree gives a leaf of its own and that stands 41 ps ahead of the
bank's mean, to the ingress's queue slot bits at 597.7 ps, which the ingress's late feed (+68.4
ps) and its own 109 ps spread put last.

Hand-off views of the base
--------------------------

``make handoff-base`` in the main build at ``3446fc8`` (14 minutes) reran the bank's and the
ingress's tree stages, whose stamps held the tree script before its shared leaf procedure, and
both wrote databases identical to the ones they replaced, so nothing after them ran. It then wrote
the top's LEF and its Liberty at the three corners from the signed-off final database (two
minutes) and copied every level's views into ``build/handoff/base/<level>/``: GDS, LEF, Liberty
and SPEF at the slow, typical and fast corners, the final netlist, the SDC of each mode, the
routed database, and the top's pin order. ``make handoff-eco`` was not run, since the ECO
revision has not been run on this base.

Not done
--------

- The flat skew: the ingress's feed detour is the larger part, and a route of that feed along
  the channel without the detour was not tried. The ingress's narrower tree is on a branch
  (``runs/ingress-hold.rst``) and not routed with its new hold budget.
- Why the repair stage's router ends with 188 markers that the sign-off does not count.
- The ECO revision on this base, and with it ``make handoff-eco``.
