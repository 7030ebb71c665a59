Layout rebuilt on the RTL with scan-gated checks
================================================

Every level was built again from synthesis after the RTL's check blocks were gated by
``scan_en`` (*RTL checks in scan shift*). The ingress's first rebuild is in the run table
(``4535883``, SIGNOFF PASS); this record holds the bank, the top, the ingress's second rebuild and
the sign-off of all three. Thread counts are the flow's pinned ones: four for the bank and the
ingress, eight for the top.

Bank
----

The detailed route (four threads, 22 minutes a stubborn pass at the end) left 5 markers, all on
the clock root ``clknet_0_s8_clk`` at data macro 2's pin edge. The database check shows them too,
so the repair stage routes again. Sign-off of the bank after each version of that stage
(``signoff run signoff/sau_bank.toml -j 6``):

======================================= ====================================================
repair stage                            sign-off
======================================= ====================================================
blockages on all 52 free pin-edge        FAIL: routing, 25 markers, all but 2 against the
stretches, kept in the layout            blockages (read as obstructions) and one short of the
(``2bfe400``'s parent ``738e6e5``)       clock root into data macro 2; electrical,
                                         ``place1544/A`` at 351 ps against 320 ps
blockage kept only at the route's        FAIL: routing, the clock root's short alone;
markers and taken out after the route,   electrical as before
marker net without its double-width
rule (``99b8aa2``)
and the driver of a net over the slew    FAIL: routing, the same short (86.393, 32.652 um);
limit less 5 ps to SLVT, and the kept    electrical passes, ``place1544/A`` at 314 ps.
blockage over the pin column and         Recorded: power 37.71 mW, setup +5.4 ps, hold
0.1 um past the macro's edge             +7.0 ps, IR 0.320% VDD and 0.464% VSS
(``6c799cc``, bank part)
======================================= ====================================================

In all three the router ends its ten passes with 112 markers of its own and lays the clock root
the same way: down M5 over data macro 2 to a VIA45 at (86.412, 32.652) um inside the macro's pin
strip, whose M4 enclosure reaches 9 nm into the macro's obstruction, which stops at
86.398 um. A fourth version gave the net new guides from an incremental global route; that gave
it none and the stage stopped (FLW-0080), so it was taken out (``2bfe400``). The short is open
(row ``sau_bank:routing`` in signoff/pending).

The bank's views were the same through these runs but for three Liberty values: against the
views of the first rebuild, two values of the slow view and one of the typical view differ, by
at most 0.00013 ps (146.65395 against 146.65393, 150.59669 against 150.59682, 107.98309 against
107.98308 ps); the LEF and the fast view are byte for byte the same.

Top
---

The top's flow ran from its floorplan at ``738e6e5`` on the bank views of the first rebuild, in
2 hours: placement and tree 6 minutes, global route 43 minutes, detailed route 49 minutes to 0
violations, repair stage 18 minutes. Its own final report read setup +76.2 ps at SS and hold
-7.0 ps at FF, and a trial sign-off of that layout failed slack (hold -6.98 ps at FF on the scan
hop ``u_egress.evict_credit[3]`` to ``evict_credit[1]``, 2 endpoints), electrical (8 pins over
the slew limit, the worst ``wire7784/A`` at 651 ps), lvs and drc (its GDS held the bank as it
stood before the bank's later repair stages) and levels (the bank's FAIL). Power read 161.0 mW
and IR 1.813% VDD, 1.717% VSS; the rest passed.

The hold miss came from the repair stage's own route. The capture leaf behind clock repeater
``wire5726`` arrived 15.5 ps later at FF after it, and the cells on the path were RVT already,
so the stage's Vt swap could not mend it. The repair stage now repairs slew and hold once more
on its routed extraction and routes the new and moved cells' nets again (``6c799cc``): 37 cells
new, resized or moved, 69 nets routed again, the router's markers 803, 37, 21, 4, 3, 3 and 0 in seven passes, and hold at FF from
-7.0 ps to +10.0 ps on the stage's extraction. The slew repair added 11 buffers but left the 8
pins as they were; ``wire7784`` lies on ``evict_data[1106]`` of bank 2, behind three repeaters
from the bank's pin to the egress. The routed net from ``wire7785`` (147.4, 123.4 um) to
``wire7784`` (184.8, 61.3 um) is 348.7 um long for a box of 36.6 by 62.1 um, 161 um of it on M2
and M3: it runs west along the channel under the north row, down over the western banks on M7,
along the die's south edge on M3 and up the channel between the lower banks on M4. The net from
``wire8161`` to ``wire8160`` (352.0 um) takes the same way, and the six egress FIFO pins of bank 2
sit on nets of 201 to 225 um from BUFx3 drivers in the same channel. The slew repair buffers a
net's Steiner tree, so it saw nothing to do on these routes.

The repair stage now gives such a net a repeater (BUFx12f) at the middle of its routed path from
the driver to the pin over the limit, at the nearest point of that path 2 um or more off every
partition, and routes it again (``9d280ec``). Run from the detailed route on the present views
(``make -o build/flow/sau_top/13_droute.odb top-final``, eight threads, 67 minutes)::

    detour: net4367 at 400.4 ps, route 225.2 um, repeater at (181.4, 72.7) um for 2 loads
    detour: net7785 at 651.4 ps, route 348.7 um, repeater at (115.7, 63.4) um for 1 loads
    detour: net8161 at 561.9 ps, route 352.0 um, repeater at (73.0, 63.3) um for 1 loads
    routed repairs: 42 cells new, resized or moved, 79 nets routed again, hold at FF -7.0 ps
    before, 10.0 ps after

with three more nets of 201 to 214 um. The router's markers went 1,064, 44, 20, ..., 2, 2 and 0,
and the stage's extraction shows no pin over the slew or capacitance limit (8 before). The final
stage reads setup +74.6 ps at SS and hold +10.0 ps at FF.

The top's floorplan to its detailed route ran on the bank views of the first rebuild and the
ingress views signed off at ``4535883``; its repair and final stages ran last on the present
views (section below). The bank's differ from the first in the three values above, and the
ingress's LEF is the same. The top's floorplan to its detailed route were not run again. A make
from the committed files reruns the top from its floorplan.

Partitions run again at two threads
-----------------------------------

Each stage's stamp holds the thread count that the stage ran at. A ``make handoff-base`` with
``FLOW_THREADS=2`` on its command line, given to run only the view and SDC writers, therefore
ran every stage of both partitions again at two threads. The bank came out byte for byte the
same: its global route matched, its detailed route was not run again, and its final database
(``eb87d96e...``) is the one that its sign-off judged. The ingress did not: its global route
differed, its detailed route ran again and its final database changed (``f147aa61...``).

``make bank-abstract ingress-abstract`` at the pinned counts then ran both once more. The bank
was again the same. The ingress gave a third layout (``0f23266f...``), neither the two-thread one
nor the one signed off at ``4535883`` (``4e1ae726...``). Views written from that signed-off
database, in a scratch folder with the same script, equal the ones that the top was built on
byte for byte; the new views differ from them in 2,048 lines of the slow view, the clock
insertion at SS 318.21 ps against 317.01 ps, and the LEF is the same. So the ingress's layout
does not repeat exactly at its pinned thread counts. Where the first difference arises was not
found: the intermediate databases of the signed-off build were overwritten.

The new ingress is the one that the committed files now build, and it was signed off again
(``signoff run signoff/sau_ingress.toml -j 4 --record``, this build): **SIGNOFF PASS**, 26 checks,
setup +0.86 ps at SS (``in_data[88]`` into skid entry 1), hold +1.52 ps, power 7.94 mW, IR drop
0.236% VDD and 0.200% VSS. The make caveat is in the README's Commands section.

Sign-off of the rebuilt layouts
-------------------------------

``signoff run signoff/<level>.toml --record``, on the layouts above:

=========== ===================================================================================
level       verdict and figures
=========== ===================================================================================
ingress     **SIGNOFF PASS**, 26 checks (``-j 4``, 12 minutes): setup +0.86 ps at SS, hold
            +1.52 ps, power 7.94 mW, IR 0.236% VDD and 0.200% VSS
bank        **SIGNOFF OPEN**, 26 checks pass, ``routing`` open (row ``sau_bank:routing``):
            setup +5.4 ps at SS, hold +7.0 ps, power 37.71 mW, IR 0.320% VDD and 0.464% VSS
top         **SIGNOFF OPEN**, 28 checks pass, ``electrical`` and ``drc`` among them, ``levels``
            open on the bank's verdict (row ``sau_top:levels``): setup +74.6 ps at SS, hold
            +10.0 ps at FF, power 160.99 mW, IR 1.813% VDD and 1.717% VSS (``-j 6``, 31 minutes)
=========== ===================================================================================

The top's first run on this layout read 10.14 mW and IR 1.17% VDD, with the note ``the power of
sau_bank is only what Liberty and power.macro_mw state``: the two-thread run had written the
bank's GDS again, so the bank's report no longer matched its files and the top counted no power
from the bank's own run. The bank's sign-off was run again on its unchanged database (the same
figures, now OPEN with its pending row), and then the top's, whose figures are the ones above.

The project's own checks, on the sign-off folders of these runs (``make signoff-<step>``, flat
timing and skew on copies of the bank's and top's folders while they were run again):

=============== ====================================================================================
check           result
=============== ====================================================================================
flat timing     PASS in both modes: setup +25.4 ps at SS, hold +2.0 ps at FF, no pin over the slew
                limit
flat skew       FAIL: 154.4 ps at SS, 114.9 ps at TT against 100 ps, 97.3 ps at FF (row
                ``flat_skew``). Bank 0's registers stand 78.3 ps after the top's mean at SS; on the
                tree stage's estimates they stood 3.8 ps after
scan shift      PASS, 16 chains of ``sau_top``, 1,465 shift cycles
four-state      PASS
reset
targets         PASS but for the ECO revision's report, which did not exist yet: placed
                utilization 50.6% bank and 52.3% ingress, SLVT 14.5% of 89,521 logic cells, IR
                per rail 2.13% VDD and 2.18% VSS (top and bank)
=============== ====================================================================================
