ECO revision of the top
=======================

The ECO revision moves the top's 886 north pins to the ECO pin order (writeback at the west end,
ingress and response after it) and raises three port budgets, on the base top's final database.
The trials below ran ``eco/sau_top.tcl`` by hand at four threads on the top rebuilt from an
empty folder (``clean-build.rst``), before the top's repair stage gained its partition output
buffers (commit ``aa7052c``). The last one reached the detailed route with the global route
still congested. No ECO database has been finished, and no sign-off has run on the ECO revision.

Pins and repair
---------------

Every north pin moved. The 562 writeback port buffers moved from the east end into the north
strip under their new pins, so the nets behind them, from the writeback registers in the band to
the strip's west end, became the longest of the top. On Steiner estimates with the fitted M6
value the design-rule repair found 560 slew misses on them and put in 1,220 buffers (560 drivers
resized). The ECO's change counts, from the stage's ``eco_changes.rpt``::

    north pins moved         886
    instances added         1220
    instances resized        560
    instances moved          638
    nets routed again       3227

Against the base top's 19,768 logic cells that is 12.2%, under the 20% that the specification
allows. These counts come from the script's own comparison with the base database. Setup on the
estimates read +56.1 ps at SS, with the writeback outputs at their new
590 ps budget among the worst paths (``wb_data[446]``: flop, INVx4, two BUFx16f, port buffer).
Hold read -53.2 ps at FF over 2,603 endpoints, all on paths that the script holds don't-touch;
those estimates count every net, the clock tree's too, on Steiner trees, where the base was
extracted, and the repair could change none of them. Hold is judged on the extraction of the
final stage.

The global router and the ingress
---------------------------------

The first incremental global route of the moved nets ended with congestion after 37 minutes.
Its markers (13,893, 9,086 of them vertical) lay over the ingress, where the router had put the
writeback nets on M2 and M3 against a capacity of zero. A single test net from the channel under
the ingress to the north strip showed the cause. With the top's layers (M2 to M7) the router took
it round the ingress at the die's west edge, and with M6 and M7 only it did the same on M7. Over
a bank, M7 carried the same kind of net straight across, and M6 a horizontal one. Once M8 was in
the router's range, with its capacity adjusted to nothing, the net went straight over the
ingress on M7:

================================== ==================== =====================================
test net                           layers               route
================================== ==================== =====================================
channel to strip, x = 50 um        M2-M7                west edge, M2 and M3
channel to strip, x = 100 um       M2-M7                east round the ingress, M2 and M3
channel to strip, x = 50 um        M6-M7                west edge, M7
channel to channel over bank 0     M2-M7                straight, M7
column channel to east edge        M6-M7                straight over bank 1, M6
channel to strip, x = 100 um       M2-M8, M8 at 0       straight over the ingress, M7
================================== ==================== =====================================

Taking the top's supply wires out of the database first did not change the detours. So the
global router gives the top routing layer no room over a partition whose obstructions
reach the layer below it. The ingress's view obstructs M1 to M6, and the top routes to M7. The
base top never needed M7 over the ingress, but the plan's route for the moved writeback bus (M6
over the upper banks, then M7 north over the ingress) depends on it. The ECO script therefore
routes globally up to M8 with no capacity there, and the detailed route stops at M7.

With M8 in the range, the global route of the repaired ECO (50 minutes, single-threaded) left
4,476 congestion markers instead of 13,893 (``eco_congestion_regions.rpt``)::

    Horizontal congestion    over u_ingress       982
    Horizontal congestion    top 170 um           104
    Horizontal congestion    top 180 um           480
    Vertical congestion      over u_ingress      2899

The vertical markers over the ingress give a capacity of three tracks a routing cell (0.57 um),
where M7 at its 64 nm pitch holds about eight beside the supply straps. Yet 40, 80 and 160 test
nets from the channel to the strip, 216, 108 and 54 nm apart, all crossed the ingress on M7
without a marker in the same setting, so the ingress's M7 is not short of tracks for a bus of
the writeback's density (5.2 nets a micron). What the markers' capacity counts, and where the
writeback nets really collide, is not settled; the horizontal markers lie in the north strip
(y 170 to 190 um), where the ingress and response links jog east to their new pins and the
writeback port buffers stand. The database of that global route is saved
(``eco_groute.odb``). Its detailed route left 46,373 violations after the first pass, against
9,105 for the whole base top, so that global route is not one to finish from. The run was
stopped.

Open
----

- The congestion of the ECO's global route: its map read net by net, the writeback port buffers
  placed outside the strip's pin rows, and the crossings spread over the ingress's whole width
  (170 um) instead of their pins' 108 um.
- The detailed route, the final stage and the sign-off of the ECO revision, and its flat timing
  and skew, which ``make signoff`` now runs.
- The trials ran on the top before its partition output buffers; ``make`` runs the script on
  the base top that it builds.
