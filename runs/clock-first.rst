The base rebuilt, with the top's clock nets routed first
========================================================

The build folder was lost with the machine, so every level of the base revision was built again
from synthesis on the committed flow, at the flow's pinned thread counts (bank four, ingress four
with eight for its detailed route and repair stage, top eight), and signed off again. The top was
built with its clock nets routed first at the global route stage (``f391002``) and a new stage
after its repair stage that takes the partitions' feed Vt again (``b7b9a18``). The ECO revision
was not built.

Partitions
----------

``make -j3 bank-abstract ingress-abstract top-synth`` from an empty build folder. The ingress
took 1 hour 14 minutes to its views (detailed route 57 minutes at eight threads); the bank
3 hours 24 minutes (detailed route 1 hour 49 minutes in three pieces, repair stage 36 minutes,
mend stage 52 minutes with the router's markers 103, 76, 75, 31, 27, 27 and 0, as recorded
before).

Both sign-offs (``signoff run signoff/<level>.toml -j 6 --record``) wrote to runs/signoff.csv
figures equal, digit for digit, to those recorded at the earlier sign-offs of these flows, so
the file did not change:

=========== ============================================================================
level       sign-off
=========== ============================================================================
sau_ingress SIGNOFF PASS, 26 checks: setup +0.861 ps at SS, hold +1.519 ps, 7.9365 mW,
            wire 219,700 um (the flow of ``2bfe400``)
sau_bank    SIGNOFF PASS, 27 checks: setup +5.895 ps at SS, hold +2.92 ps at FF,
            37.714 mW, wire 129,150 um (the flow of ``c9a1c6b``)
=========== ============================================================================

The pictures of both partitions drawn again from this build's placed databases and final GDS
(``make`` of their ``placement.png`` and ``layout.png``) are byte for byte the committed ones in
runs/img. Equal figures and pictures do not prove equal layouts; no database of the earlier
builds was left to compare.

Top: floorplan to detailed route on early bank views
----------------------------------------------------

To start the top before the bank's last three stages, its floorplan to its detailed route ran on
bank views written in a scratch folder from the bank's detailed route database (the final stage
and the view writer of the flow, run on that database; ``make -o`` on the four view files of each
partition). The bank's final LEF is byte for byte the LEF of those views; its Liberty is not: the
clock insertion at SS (``max_clock_tree_path``) is 256.66 ps in the final view against 251.52 ps
in the early one, so the top's tree balanced the banks 5.1 ps early. The repair, feed and final
stages ran on the final views (``make -o build/flow/sau_top/13_droute.odb top-final``, then
``make -o build/flow/sau_top/14_eco.odb top-final``). A make from the committed files runs the
top from its floorplan on the final views; that build has not run.

The tree stage (placement estimates), each partition's flops against the top's register mean::

    partition                pin (ps)  view (ps) flops (ps)   off (ps)
    g_bank\[0\].u_bank          279.0      251.5      530.5       +0.3
    g_bank\[1\].u_bank          278.9      251.5      530.4       +0.3
    g_bank\[2\].u_bank          281.8      251.5      533.3       +3.1
    g_bank\[3\].u_bank          278.7      251.5      530.2       +0.1
    u_ingress                   212.2      318.2      530.5       +0.3
    top registers (mean)                                         530.2

Global route, clock nets first
------------------------------

The stage (35 minutes) routed the clock nets alone (25,472 um) and then the other 19,782 signal
nets incrementally (814,602 um in all), with no overflow. Every partition feed net's route is
within 4% of the distance between its pins (``groute_feed_routes.rpt``; the short last hops of
2 to 4 um aside), where the ingress's feed leg had taken 173 um for a hop of 57 um on the base
before. The partitions on the global route's estimates, before its repairs::

    g_bank\[0\].u_bank          285.4      251.5      536.9       +5.2
    g_bank\[1\].u_bank          287.2      251.5      538.7       +7.0
    g_bank\[2\].u_bank          291.6      251.5      543.1      +11.4
    g_bank\[3\].u_bank          287.0      251.5      538.6       +6.8
    u_ingress                   215.7      318.2      533.9       +2.2
    top registers (mean)                                         531.7

The signal nets routed after the clocks are longer: the design-rule repair found 1,193 slew and
4 capacitance misses and added 2,435 buffers on 1,187 nets (+1.3% area), and the stage ended at
setup +19.3 ps at SS and hold +10.0 ps at FF (the base of ``9d280ec`` read about +99 ps setup at
this stage). The detailed route (33 minutes) left one marker, which the repair stage's route took.

Repair stage
------------

On the detailed route's extraction with the final views the stage read setup +1.7 ps at SS and
hold +3.0 ps at FF before its repairs, and the partitions' flops at +17.9, +5.0, +9.9, +5.8 and
+20.6 ps (banks 0 to 3, ingress) after the top's mean of 519.1 ps. Its feed Vt choice put the
feeds of bank 0, bank 2 and the ingress in SLVT (-9.6, -7.3 and -10.6 ps on its estimate). The
stage (56 minutes) then added 171 cells, resized 15, moved or added 238 and routed 458 nets to 0
markers, and its routed repairs 43 more cells and 77 nets to 0 markers, hold at FF 7.9 ps before
and 6.7 ps after.

Its final stage read setup -31.5 ps at SS on one endpoint: ``scan_in[10]`` through four repeaters
to ``u_ingress/scan_in[2]``, 146 ps in the last one, captured at the ingress's clock pin at
167.1 ps. The SLVT feed had brought that pin 34 ps earlier, and the feed's Vt had been chosen
without regard to the paths at the partition's pins.

Feed stage
----------

The new stage (``flow/sau_top/feed.tcl``, ``b7b9a18``) reads the repair stage's routed layout
on a fresh extraction and tries for each partition its feed repeaters in SLVT, LVT or RVT and in
mixes of two neighbouring Vts, the repeaters nearest the pin in the faster one. It takes the
choice nearest the top's mean among those that keep the worst setup slack at the partition's
signal pins at 0 or more and its worst hold slack at the hold margin (10 ps) or at what the
repair stage left. A Vt twin keeps footprint and wires, so nothing is routed. Its choices (the
log prints every option with its offset and slacks)::

    feed: g_bank\[0\].u_bank  2 SL, 3 L, flops +0.7 ps off the mean (-15.0 before), pins setup +219.4 ps, hold +11.3 ps (+6.7 before)
    feed: g_bank\[1\].u_bank  kept,      flops +3.5 ps off the mean
    feed: g_bank\[2\].u_bank  2 SL, 2 L, flops -0.1 ps off the mean (-8.6 before), hold +18.6 ps (+20.7 before)
    feed: g_bank\[3\].u_bank  kept,      flops +4.9 ps off the mean
    feed: u_ingress           4 L, 1 R,  flops +24.4 ps off the mean (-14.5 before), pins setup +3.1 ps (-31.3 before), hold +27.7 ps (+16.3 before)

The ingress cannot come nearer the mean: every choice below +24.4 ps leaves ``scan_in[10]`` short
of setup (-4.3 ps at +16.0 ps). The final stage reads setup +3.1 ps at SS and hold +9.8 ps at FF,
and the partitions at +0.9, +3.5, -0.1, +4.9 and +24.4 ps after the top's mean of 520.2 ps.

Sign-off of the top
-------------------

``signoff run signoff/sau_top.toml -j 13 --record --out build/signoff/sau_top`` (17 minutes)::

    slack    setup +13.367 ps func SS, hold +20.415 ps SS, +17.335 ps TT, +9.845 ps FF
    ir       drop/VDD 1.8131 %, drop/VSS 1.7167 %
    power    160.919 mW;  wire 725,057 um
    drc      pass (141 of the die's 703 windows);  lvs, routing, electrical pass
    SIGNOFF PASS sau_top: 29 passed

The base's hand-off package was built on these layouts (``make -o build/flow/sau_top/14_eco.odb
handoff-base``) and ``make handoff-check`` loaded its 6 SDCs, 0 failed (top function SDC +13.2
ps at SS). The ECO revision was not built, so there is no ECO package.

Own checks
----------

``make signoff-scan_shift_sim signoff-xcheck_reset`` and then ``make -j3 signoff-flat_timing
signoff-flat_skew signoff-check_targets`` on the three sign-off folders, before and after this
rebuild (before: run record *Mending the bank's clock root and the ECO revision's route*):

================= ====================================== ======================================
check             earlier base (``9d280ec`` top)          this build
================= ====================================== ======================================
flat skew         FAIL: 159.4 ps SS, 118.1 TT, 100.0 FF  FAIL: 110.1 ps SS; 91.0 TT and 82.9 FF
                                                         pass
flat timing       PASS: setup +26.0 ps SS, hold +2.0 FF  FAIL: setup -36.4 ps SS (function
                                                         mode), hold -0.1 ps FF (shift mode);
                                                         hold +2.9 ps FF in function mode
scan shift        PASS, 16 chains                        PASS, 16 chains
four-state reset  PASS                                   PASS
check_targets     PASS                                   FAIL on the ECO disturbance alone (no
                                                         ECO sign-off report); SLVT 14.5% of
                                                         90,069 cells, IR sum 2.13% / 2.18%
================= ====================================== ======================================

The flat skew at SS, level by level::

    g_bank[0].u_bank    1914 registers from 478.7 to 538.2 ps, mean 510.2 ps
    g_bank[1].u_bank    1914 registers from 481.1 to 540.6 ps, mean 512.6 ps
    g_bank[2].u_bank    1914 registers from 477.1 to 536.8 ps, mean 508.8 ps
    g_bank[3].u_bank    1914 registers from 482.2 to 541.8 ps, mean 513.8 ps
    top                 5107 registers from 505.0 to 562.0 ps, mean 520.3 ps
    u_ingress           4835 registers from 454.9 to 565.0 ps, mean 500.4 ps

Bank 0 now stands 10.1 ps before the top's mean (72.6 ps after it before). The 110.1 ps is the
ingress's own spread, from ``u_ingress/scan_lockup_1_6`` to a queue register of the ingress: every
other register lies inside it, so no feed at the top can bring the figure under 100 ps, and
moving the ingress later by more than 22 ps would raise it. Its flops' mean stands 20 ps before
the top's in flat timing where the feed stage, which counts the view's latest insertion
(318.2 ps), put them 24.4 ps after.

The flat setup miss ends at ``u_ingress/g_bank[2].u_queue.g_slot[9].slot_bits[16]$_DFF_P_/SI``,
the first flop of the ingress's scan chain behind its pin ``scan_in[2]``. The path, read in a
session of the flat check at SS in function mode (``report_checks``, one path)::

    input external delay 470.0 ps on a bank 1 register clocked at 511.2 ps  ->   981.2
    scan_in[10] and four top repeaters (wire9306, wire1443, wire9144, wire9143)   1369.7
    u_ingress: hold3732, hold3522, hold3733, scan_in_2__buffer, hold3734,
               hold3523, hold3735 (six hold buffers and the input buffer)         1656.0
    capture: ingress clock pin 200.3 ps (clock_chain_1, partition_feed_4_0 to 4_4),
             flop 493.0 ps, uncertainty -35.0, setup -14.5                    ->  1619.5
    slack -36.4 ps

Inside the ingress the path carries six hold buffers, 186 ps, between its pin and the flop; the
top's four repeaters take 367 ps, the last 146.2 ps into 131.6 ps of slew at the pin. The capture
clock reaches the ingress's pin at 200.3 ps early (the SDC's 5% derate); the feed stage's offset
figures count the late arrival, 226.5 ps. On the flow's extraction the feed stage read the
ingress's pins at +3.1 ps of setup through the ingress's timing view, and the top's sign-off,
also timed through the view, passes; flat timing reads the path at -36.4 ps. The likely cause of the
gap: the ingress's view is written with no port driver and its constraint arcs are scalar
(``scan_in[2]`` setup -92.85 ps falling, -110.32 ps rising), so they assume a sharp edge at the
pin, while the top's last repeater delivers 131.6 ps of slew there and the ingress's first cell
on the path, the hold buffer ``hold3732`` (BUFx2), takes 104.0 ps at that slew in flat timing.
That cell's delay at a sharp edge was not read, so the share of the gap that it takes is not
known. The earlier base's flat timing passed with the ingress's feed in SLVT.

The shift-mode miss is the removal check of ``u_reset.u_sync.first_stage$_DFF_PN0_/RESETN``
from ``rst_n`` through the two delay cells ahead of the synchronizer, -0.1 ps at FF. The flat
session counts the input delay of ``rst_n`` from a bank 1 register clocked at 270.3 ps at FF
(``u_evict.evict_data[425]``), the register nearest the mean of the flat design, where the
top's own timing counts it from one of the top's registers. Neither miss is mended.

What is left
------------

- Flat skew at SS needs the ingress's narrower tree (run record *Core skew across the
  hierarchy*), with the ingress rebuilt and signed off, and the top built again on it.
- Flat timing: the feed stage chooses on the views' slack, which reads the scan input path into
  the ingress about 40 ps better than flat timing does, most likely because the view's scalar
  arc assumes a sharp edge at the pin where the top's wire gives 131.6 ps of slew. The top's
  repair does not hold a partition input's slew to what its view assumes. Of the ingress's feed choices only all-RVT (46 ps later than now) would bring
  that path near +10 ps flat on this arithmetic, and it would put the flat skew near 134 ps at
  SS; neither was run. The reset synchronizer's shift hold misses by 0.1 ps on the flat check's
  reference register.
- The ECO revision is to be built again on this base.
