ECO revision of the top
=======================

The ECO revision moves the top's 886 north pins to the ECO pin order (writeback at the west end,
ingress and response after it) and raises three port budgets, on the base top's final database.
The first trials below ran ``eco/sau_top.tcl`` by hand at four threads on the top rebuilt from
an empty folder (*Building from an empty folder*), before the top's repair stage gained its
partition output buffers (commit ``aa7052c``), and their global route stayed congested. The
later run put the writeback bus where the track budget of the north band says, with the
partitions seen through route views, and its global route ends without overflow. No ECO database
has been routed in detail, and no sign-off has run on the ECO revision.

First trials: pins and repair
-----------------------------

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

First trials: the global router and the ingress
-----------------------------------------------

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

Why the router counted three M7 tracks
--------------------------------------

The markers' capacity of three tracks a routing cell (0.57 um) over the ingress had to come from
the layer adjustment, the view's obstructions, pin blockages, the supply straps on M7 or the
size of the routing cell. We read the router's own capacity, routing cell by routing cell, from
the database after a global route of the top with every cell and signal net taken out, so that
the usage left is blockage alone. Over the ingress (y = 157 um, 97 cells of x = 5 to 60 um):

================================================ =============================================
setting                                          M7 tracks blocked of 9, typical cell
================================================ =============================================
ECO script: M2 to M8, M8 at no capacity          6 (5% adjustment, and 5 more)
same, no supply wires                            5
same, no adjustments                             5
same, the view's power pins removed              5
same, the view's M6 obstruction removed          0
view's M6 obstruction as a top-level blockage    0, also with M7 as the top layer
base flow: M2 to M7                              9
================================================ =============================================

Over bank 0, whose view obstructs M1 to M5, M6 loses the same five tracks and M7 none. So the
router takes five of nine tracks of the layer just above a partition's highest obstruction, and
all of them where that layer tops the routing range. The straps cost only the cells under them
(two 0.544 um straps every 10.8 um), the adjustment one track, and the routing cell and the
pins nothing. The detailed router sees only the view's obstructions and may use every M7 track
over the ingress. The global route stage of the ECO therefore routes with a copy of each view
without its highest obstruction layer, under a routing blockage of the same box
(``eco/route_views.tcl``), on M2 to M7 like the base.

``make eco-budget`` sums the router's free capacity along the cuts of the track budget, with
the flow's adjustments, once with the partitions' views and once with the route views
(``route_capacity.rpt``)::

    Partitions' views
      x = 110.0 (between wb and in)          north strip                     126    187    156    469
      x = 110.0 (between wb and in)          channel under the ingress       121    177    149    447
      x = 110.0 (between wb and in)          over bank 0                       3      4    241    248
      y = 157.0 (ingress)                    x 2.2-110.0                       1      0      0      1
    Route views
      x = 110.0 (between wb and in)          over bank 0                       3      4    644    651
      y = 157.0 (ingress)                    x 2.2-110.0                       1      0   1323   1324

Track budget and the bus's route
--------------------------------

The track budget of the north band (specification, *Track budget of the north band*) counts
the tracks that the top may use at named cuts, less straps, obstructions and the base's own
wires, on the base top of the rebuild from an empty folder with the ECO's pin order
(``track_budget.rpt``). At x = 110 um, between the writeback and the ingress pins, 843 links
must cross: 562 writeback, 258 ingress and 23 response. The strip has 661 free tracks, the
channel under the ingress 353 (bank 0's eviction bus takes 338 of its 741), and M6 over bank 0
716. Over the ingress M7 has 1,482 free tracks under the writeback pins, and nothing else must
cross there. The earlier trials sent the writeback bus west through the strip together with the
ingress links' jog, and north over the ingress where the router saw three tracks a cell.

So the writeback bus goes west on M6 over bank 0 and in what the channel has left, and north on
M7 under its own pins. Each writeback port buffer now stands in the channel two rows below the
ingress's halo, under its pin (y = 131.8 to 134.5 um after legalization), instead of in the
strip's rows beside the pins, so that the port net is a straight M7 wire over the ingress.

Global route with the route views
---------------------------------

``make eco-groute eco-congestion eco-budget ECO_BASE= ECO_THREADS=2`` at commit ``819cbe1``, on
the base top of the rebuild from an empty folder (commit ``aa7052c``, its ``final.odb`` linked
into the build folder). The edit stage took about a minute, the global route 6 min 43 s. The
run was repeated with ``make eco-groute eco-congestion`` at commit ``ff18c65``, whose edit stage
repairs setup with 30 ps in hand (below). Its 14 extra changes are Vt swaps, which keep every
footprint, so the global route's report is the same line for line (6 min 20 s). The
router routes the 3,770 nets without wires and counts the wires of the others as blockages::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              393292         87795           22.32%             0 /  0 /  0
    M3              699000         71182           10.18%             0 /  0 /  0
    M4              537389        107790           20.06%             0 /  0 /  0
    M5              617034         60860            9.86%             0 /  0 /  0
    M6             1218457        163982           13.46%             0 /  0 /  0
    M7             1291420        155540           12.04%             0 /  0 /  0
    Total          4756592        647149           13.61%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 399329 um
    [INFO GRT-0014] Routed nets: 3770

It needed 16 extra iterations and left no congestion marker. Its guides cross x = 110 um with
348 on M6 over bank 0, 163 in the channel, 373 in the strip (the 281 ingress and response
links and some writeback bits) and 36 in the channel between the bank rows; 932 guide boxes
cross the middle of the ingress on M7.

====================================== ======================= =======================
figure                                 trial (``2ff6aa2``)     route views (``ff18c65``)
====================================== ======================= =======================
global routing layers                  M2 to M8, M8 at 0       M2 to M7
writeback port buffers                 north strip             channel under the ingress
instances added, resized, moved        1,220, 560, 638         1,152, 561, 615
nets routed again                      3,227                   3,159
congestion markers                     4,476                   0
over the ingress, vertical             2,899                   0
over the ingress, horizontal           982                     0
north strip (y 170 to 190 um)          584                     0
global route time                      50 min, one thread      6 min 20 s, two threads
setup at SS, Steiner estimates         +56.1 ps                +30.5 ps
hold at FF, Steiner estimates          -53.2 ps                -53.2 ps
====================================== ======================= =======================

The changes are 11.8% of the base top's 19,768 logic cells, under the 20% that the specification
allows, by the script's own count. Hold is judged on the extraction, as before: on Steiner
estimates every net, the clock tree's too, reads worse than extracted, and the paths that miss
are all held don't-touch.

.. image:: img/sau_top_eco_congestion_before.png

.. image:: img/sau_top_eco_congestion.png

The congestion markers of the trial (first picture: red vertical, blue horizontal) and of this
run (second, none), drawn by ``make eco-congestion`` over the cells; the second shows the port
buffers in a band along the ingress's south edge. The first was drawn by the same script from
that trial's saved database.

Writeback paths
---------------

The longest writeback paths, on Steiner estimates with the M6 value fitted to the extraction,
at SS, after the repairs (``eco_writeback.rpt``), against the 590 ps output budget. At
``819cbe1`` the edit stage repaired setup with 10 ps in hand and left ``wb_data[86]`` at
+14.0 ps: the SDFHx1 register 164.6 ps, the base's INVx4 116.3 ps, two BUFx16f repeaters 97.5
and 74.8 ps, the BUFx2 port buffer 83.5 ps and 11.4 ps of wire up to the pin at x = 18.9 um.
Timed by hand on that database with each layer's fitted value for every signal wire, the worst
writeback path read +11.8 ps with M6's, -4.6 ps with M4's and +101.9 ps with M7's. The bits
that run west in the channel may take M4 there, so the edit stage now keeps 30 ps in hand, which
took 14 Vt swaps:

======================== =========== ==========================================================
path                     slack (ps)  cells
======================== =========== ==========================================================
``wb_data[167]``         +30.5       SDFHx1 155.6, INVx4 107.9, BUFx16f 96.3, BUFx16f 74.6,
                                     BUFx2 port buffer 83.4, wire to the pin 11.3 ps
``wb_data[209]``         +33.7
``wb_data[160]``         +34.8
======================== =========== ==========================================================

``wb_data[167]``'s register is clocked at 543.8 ps and the reference register at 552.5 ps, so
the path has 1,176 + 552.5 - 35 - 590 - 543.8 = 559.7 ps and takes 529.2 ps, from the register
in the band east of the ingress to the pin at x = 34.4 um. By hand on the same database the
worst writeback path reads +26.9 ps with M6's fitted value for every wire, +8.1 ps with M4's and
+113.1 ps with M7's. The register's QN drives the base's inverter at about 230 ps of slew, and
both are held don't-touch.

Port budgets in the sign-off
----------------------------

The ECO's budgets now stand in ``signoff/sau_top_eco.limits.toml``, included ahead of the base
limits. To see them bind, the sdc check ran once on a copy of the ECO configuration outside the
repository with the base SDC in place of the ECO's, on the base's final database
(``-D eco=build/flow``, since no ECO database exists)::

    FAIL  sdc          18 of 20 items passed, 305 s
          fail input_delay/func: in_data[0], in_data[100], in_data[101] and 254 more: [0, 0.47] ns
            against the mean clock arrival at SS (min at most 0, max at least 0.61)
          fail output_delay/func: rsp_data[0], rsp_data[10], rsp_data[11] and 43 more: [0, 0.47] ns
            against the mean clock arrival at SS (min at most 0, max at least 0.53); wb_addr[0],
            wb_addr[10], wb_addr[11] and 558 more: [0, 0.47] ns against the mean clock arrival
            at SS (min at most 0, max at least 0.59)

The ECO configuration itself, with the ECO's SDC, on the same database and with the same
option, passes::

    PASS  sdc          20 of 20 items passed, 310 s
          note: the design's flow.sdc names constraints/sau_top.func.sdc, which the main [[mode]]
            does not list
    SIGNOFF PARTIAL sau_top_eco (not signed off): 1 passed; not run: lock, design, ...

The note is expected: the design's flow SDC is the base revision's.

Detailed route trial
--------------------

We ran the route stage (``eco/sau_top_route.tcl``) on that global route at four threads, beside
other runs, as a trial (the stage's pinned count is eight). The router's own counts:

================================ =============== ==========================================
iteration                         violations      elapsed, memory
================================ =============== ==========================================
0                                 23,356          34 min, 21.2 GB (peak 23.1 GB)
1                                 895             34 min, 22.1 GB (peak 24.2 GB)
2                                 stopped          ``DRT-1231`` after 6 min
0 after the retry                 24,026          37 min
================================ =============== ==========================================

The route converged fast where the earlier trial, with M8 in the range, left 46,373 after its first
pass. In its third pass it stopped on a pin that the ECO does not touch::

    [ERROR DRT-1231] Pin u_egress.g_bank\[0\].u_fifo.g_entry\[0\].sector\[278\]$_DFF_P_/SI does not have access point
    route: no access point at u_egress.g_bank\[0\].u_fifo.g_entry\[0\].sector\[278\]$_DFF_P_/SI, _01580_ is routed again

The stage's retry destroys that net's wires and calls the router again, but the router had not
written its wires to the database when it stopped, so the second call began from the global route
again (24,026 after its first pass). We stopped it in its second iteration to free the machine.
An egress flop's scan input losing its access points points at a neighbour that the ECO placed:
the port buffers now stand in the channel rows under the ingress, beside the egress entries of
bank 0. The next section finds the cause.

Pin access before the detailed route
------------------------------------

We ran the router's pin access step alone (``pin_access`` at four threads, with the stage's
routing layers) on the global route that the trial stopped on, which is kept in the build folder
as ``trial3/2_groute.odb``. It finds an access point for every pin, as the router's own first
step had done in the trial::

    #stdCellPinNoAp        = 0
    #stdCellPinCnt         = 67966
    #macroNoAp             = 0

Every connected cell pin has a preferred access point. On every cell that the ECO neither moved
nor gave another footprint, these points are the ones stored in the base top's final database
(64,541 pins compared, and the 1,120 that differ all belong to moved cells). So the flop did not
lose its access points. What changed beside it is a new cell under the wire of its own net:

- ``wire9041``, a BUFx16f repeater from the design-rule repair, stands in the flop's row right
  against its east edge (x = 201.420 to 202.608 um), where the base had a DECAPx10.
- The flop's SI pin reaches M2 from x = 200.537 to 200.660 um. Its net ``_01580_``, which the
  ECO does not touch, keeps the base's wire, a straight M2 wire from the pin's east end at
  x = 200.640 to x = 203.598 at y = 141.903 um, over the whole of ``wire9041``.
- The pin's preferred access point is at x = 200.565, west of the routing cell edge at
  x = 200.640 (routing cells of 0.57 um) on which the kept wire meets the pin.

The router's routing windows are seven routing cells wide and shift by 0, 2 and 5 cells in the
first three passes, so an edge falls on x = 200.640 (cell 352) in the third pass only. We read
the stop as follows, from the layout and the pass in which it came, since the router's source is
not at hand. The buffer's new nets are routed from its access points, which M2 over the buffer
must reach, and the kept wire lies there. The router takes the kept wire up again to clear the
violation, and in the third pass the window that holds the wire's end at the pin holds none of
that pin's access points, so it stops with DRT-1231. The earlier stops on the ingress and the
bank were, like this one, on untouched nets that kept their wires.

Over the whole layout, 1,739 untouched nets keep a wire that crosses a new, moved or reshaped
cell on M2 or with a via from M2 (none on M1).

Fix in the edit stage
~~~~~~~~~~~~~~~~~~~~~

The edit stage now marks every cell that it adds, moves or gives another footprint with the
property ``eco_placed``, and destroys the wires of every untouched net that crosses such a cell
on M1 or M2, or with a via from either (``eco/access.tcl``). Those nets are routed again from
their access points through the global route, like the changed nets. No cell moves for it, so
the change counts stay as they were::

    north pins moved         886
    instances added         1152
    instances resized        561
    instances moved          615
    nets routed again       4898
      over placed cells     1739

Check before the route
~~~~~~~~~~~~~~~~~~~~~~

The route stage now runs the pin access step alone before the router, and stops unless the
router counts no cell or partition pin without an access point, every connected cell pin has a
preferred access point and every port one at all, some cell is marked, and no kept wire crosses a
marked cell (``make eco-access`` runs it alone, ``access_pins.rpt``). The trial's database
predates the mark, so we marked a copy of it by the edit stage's own rule, comparing name,
master, place and orientation with the base database (2,273 cells), and ran the check on it
(2 min 32 s)::

    cell pins without access point            0
    partition pins without access point       0
    connected pins without access point       0
    placed cells                           2273
    kept wires over placed cells           1739

    kept wire        _01580_ over wire9041
    [ERROR FLW-0075] pin access: 1739 faults before the detailed route, see .../access_pins.rpt

The check's fault for a database without any marked cell has not been run.

Global route and check after the fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-edit eco-groute eco-access ECO_BASE= ECO_THREADS=4`` at commit ``3b3fca5``, on the
same base top. The global route routed 5,509 nets, the 3,770 of before and the 1,739 that lost
their wires, in 25 min 51 s with 30 extra iterations, and left no overflow::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              414167        118707           28.66%             0 /  0 /  0
    M3              733094        107506           14.66%             0 /  0 /  0
    M4              571926        153855           26.90%             0 /  0 /  0
    M5              625227         74389           11.90%             0 /  0 /  0
    M6             1235043        201128           16.29%             0 /  0 /  0
    M7             1294826        171274           13.23%             0 /  0 /  0
    Total          4874283        826859           16.96%             0 /  0 /  0

The pin access check then passed on it (``access_pins.rpt``)::

    cell pins without access point            0
    partition pins without access point       0
    connected pins without access point       0
    placed cells                           2273
    kept wires over placed cells              0

====================================== ======================= =======================
figure                                 trial (``ff18c65``)     fix (``3b3fca5``)
====================================== ======================= =======================
nets routed again                      3,159                   4,898
untouched nets over placed cells       1,739 kept              1,739 routed again
nets in the global route               3,770                   5,509
global route time, four threads        6 min 20 s (two)        25 min 51 s
congestion markers, overflow           0, 0                    0, 0
pins without access point              0                       0
kept wires over placed cells           1,739                   0
====================================== ======================= =======================

The layout is ready for the route stage. Its detailed route has not been started: it needs about
22 GB on this machine, and its first piece about 75 minutes at four threads, going by the trial.

Routing in pieces
~~~~~~~~~~~~~~~~~

The check rules out the cause found here, but not every stop: a new net can still run into a
kept wire away from any placed cell, and the router then takes that wire up in the same way. The
router writes its wires into the database only when a call ends, and a call that stops leaves the
database as it found it, which is why the trial's retry began from the global route. The route
stage therefore runs the router in three calls of three, five and five passes
(``-droute_end_iter`` 2, 4 and 4). Each call saves the database (``route_piece_1.odb`` and so
on), and the next starts from those wires. A stop with DRT-1231 destroys the named net's wires
and runs the same call again from the last saved wires, three times at most over the stage, and
the route ends early once a call leaves no violation. The trial's first three passes took about
75 minutes, which is now the most a stop can cost.

That a new call continues from saved wires we tried on the bank, at four threads, on its global
route database of an earlier build with its fill added (logs in the build folder under
``diag/pieces``)::

    call                            pass 0          pass 1          memory
    one call, from global route     7,108 (8:19)    1,918 (10:52)   5.8 GB
    new call, on its saved wires    1,855 (5:54)    1,855 (5:30)    5.6 GB

The new call's first pass visits the whole die again but starts from the saved wires, so the
count does not go back to a fresh route's. It restarts the router's schedule of window offsets
and costs, and its second pass gained nothing, so a call should not be shorter than a few
passes. The second call was stopped in its third pass.

On the base of the gated banks
------------------------------

``make eco-groute eco-access eco-congestion`` at commit ``2aa2498``, at the ECO's eight threads,
on the base top that ``make`` rebuilt on the gated bank (runs/top-gated.rst, its sign-off OPEN on
``levels`` only). The edit stage took about a minute, the global route 17 minutes with 29 extra
iterations. The edit stage's count (``eco_changes.rpt``)::

    north pins moved         886
    instances added         1289
    instances resized        560
    instances moved          618
    nets routed again       5013
      over placed cells     1654

Against the base top's 19,688 placed cells that is 12.5% by the script's own count, under the
20% limit. On Steiner estimates with the fitted layer values the edit stage reads setup +33.0 ps
at SS; the longest writeback path, ``wb_data[117]`` against its 590 ps budget, is the SDFHx1
register (171.1 ps into an INVx4 that it drives at 273 ps of slew), the base's INVx4 118.2 ps,
two BUFx16f repeaters 91.8 and 74.6 ps, the BUFx2 port buffer 83.5 ps and 11.4 ps of wire to the
pin, +33.0 ps (``eco_writeback.rpt``). Hold on the estimates reads -0.8 ps at SS and -47.9 ps at
FF, on paths that the stage holds don't-touch, and is judged on the final extraction as before.

The global route routed 5,561 nets without overflow::

    M2              417653        117192           28.06%             0 /  0 /  0
    M3              743906        102878           13.83%             0 /  0 /  0
    M4              565873        150123           26.53%             0 /  0 /  0
    M5              637372         68330           10.72%             0 /  0 /  0
    M6             1159286        190828           16.46%             0 /  0 /  0
    M7             1285716        167665           13.04%             0 /  0 /  0
    Total          4809806        797016           16.57%             0 /  0 /  0

The pin access check passed (``access_pins.rpt``): no pin without an access point, 2,410 placed
cells, no kept wire over a placed cell. The congestion picture first stopped on a marker kind
that ``image.py`` does not know: the 512 markers in the database were the detailed router's
(categories ``DRC`` and ``DRC - iter 10``, 256 each) from the base's own repair route, not the
global router's. ``image.tcl`` now draws only the horizontal and vertical congestion kinds and
counts the rest in its log (commit ``534f645``); the picture of this global route has no marker
(``img/sau_top_eco_congestion_gated.png``).

Detailed route and final stage on the gated banks' base
-------------------------------------------------------

``make eco-route`` at commit ``534f645`` (main build, eight threads) ran the route stage in pieces
on the global route above, with every untouched net keeping the base's wires. The first call
stopped in its third pass on ``DRT-1231`` at ``u_egress.g_bank[2]...sector[423]/SE`` (the pin of the
earlier branch trial) and ran again after ``net5366`` lost its wires. The calls went:

=============================== ==========================================================
call                            violations after each pass
=============================== ==========================================================
1 (3 passes)                    31,965, 1,385, stop on DRT-1231
1 again                         32,848, 2,264, 1,396
2 (5 passes)                    1,877, 1,877, 1,877, 1,407, 1,399
=============================== ==========================================================

It was stopped in the third call. Of the 1,399 markers (458 end-of-line keep-out, 293 cut
spacing, 272 shorts, 243 metal spacing) 1,037 lie in the logic band east of the ingress
(x 180 to 320 um, y 120 to 180 um), where most of the ECO's new and moved cells stand and where the
base's own repair route had ended with 256. The kept wires there were routed around the base's
cells, and the router repaired around them instead of taking them up.

Since commit ``9ff5be1`` the global route stage takes the wires off every signal net (17,667)
and routes all 23,228 globally; the 812 clock nets keep theirs. That global route ended with no
overflow after 19 extra iterations, 1,042,740 um of wire, in 15 minutes. The route stage's pin
access check passed, and its two calls went:

=============================== ==========================================================
call                            violations after each pass
=============================== ==========================================================
1 (6 passes, 42 minutes)        12,656, 1,159, 674, 37, 3, 3
2 (5 passes, 22 minutes)        12, 5, 5, 3, 3 (the three marker nets ripped first)
=============================== ==========================================================

Three markers are left, each a metal spacing between a signal wire and a VDD strap on M3 or M4
(281.88, 139.57 um; 303.41, 144.47 um; 303.38, 144.46 um). The final stage (``make eco-final``)
then read setup -673.2 ps at SS (TNS -22.7 ns) and hold +6.6 ps at FF. The worst path is the
writeback register ``u_egress.wb_data[187]``: its QN net, to the INVx4 behind it and the next
register's scan input, carries 70.8 fF in the ECO's extraction against 15.1 fF in the base's
(974 ps of slew), and the rest of the path follows. Over the nets that both layouts hold, the
extracted capacitance grew from 127.7 to 153.4 pF, and 1,434 nets carry at least half as much
again as in the base and 5 fF more. The global route made the detours: the guides of
``evict_data[277]``, whose two pins stand 51 um apart, span x 41 to 106 um and y 71 to 182 um.
The router's 19 extra iterations, which take overflow out by moving nets, are the likely cause;
that was not confirmed.

The sign-off (``signoff run signoff/sau_top_eco.toml -j 4``, without ``--record``, 53 minutes)
on that layout::

  PASS  frozen       4 of 4 items passed
  FAIL  electrical   1 of 13 items passed
          fail slew/func/SS: 283 pins over; worst _21005_/A 1.214 ns (at most 0.32) ...
          fail capacitance/func/SS: 7 pins over; worst u_egress.wb_data[187]$_DFF_P_/QN 73.49 fF (at most 46.08) ...
  FAIL  slack        35 of 39 items passed
          fail setup/func/SS: -0.16684 ns ... 6 of 10748 endpoints miss
          fail output_setup/func/SS: -0.68955 ns ... wb_data[187]; 346 of 624 endpoints miss
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  FAIL  levels       1 of 2 items passed
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL sau_top_eco (not signed off): 27 passed; failed: slack, electrical, levels, record

The router's three markers are not among the sign-off's (``router_violations`` 0), as on the
base. Every miss of ``slack`` and ``electrical`` is on the detoured nets. ``levels`` fails on the
bank, as for the base, and ``record`` since the revision has no recorded row yet. IR drop reads
1.56% and power 135.2 mW at TT.

Flat timing of the ECO revision (``make signoff-flat_timing_eco``) on the sign-off outputs of
that run misses setup by 701.6 ps at SS and 181.0 ps at FF on the writeback outputs and slew on
286 pins at SS, the same nets; hold passes in both modes (+1.9 ps at FF)::

  FAIL setup func SS: WNS -701.6 ps, TNS -32274.2 ps, worst at wb_data[187]
  PASS hold func FF: WNS 1.9 ps, TNS 0.0 ps, worst at u_egress.g_bank[2]...sector[266]$_DFF_P_/SI
  FAIL slew func SS: 286 pins over the limit, worst _21005_/A with slack -893.7 ps


Flat skew of the ECO revision reads 131.8 ps at SS and 107.3 ps at TT (91.5 ps at FF), from the
ingress's ``scan_lockup_1_6`` at 426.2 ps to the egress's ``evict_credit[2]`` at 558.0 ps; the
ingress alone spreads over about 109 ps at SS (run record *Flat timing and skew of the top on
the gated banks*).

.. image:: img/sau_top_eco_layout.png

The ECO revision's layout (``make eco-image``, M2 to M7): the detoured nets show as the vertical
M7 wires that run down over the northern banks into the channel between the bank rows.

Disturbance
-----------

From the sign-off's ``frozen`` figures of that run, against the base top's 19,688 placed cells
(its sign-off at ``1761afb``); the partitions' counts are their sign-offs' placed cells
(bank at ``18f0249``, ingress at ``f608731``). The partitions are the base's own databases
and views, so nothing of theirs changed.

=========== ========= ===== ======= ===== ============= ===== =============
level       instances added resized moved changed       limit nets rerouted
=========== ========= ===== ======= ===== ============= ===== =============
sau_top     19,688    1,289 560     618   2,467 (12.5%) 20%   21,649
sau_bank    11,916    0     0       0     0             5%    0
sau_ingress 21,508    0     0       0     0             5%    0
=========== ========= ===== ======= ===== ============= ===== =============

No cell was removed. ``frozen`` passes its ``clock_tree`` item, which compares every clock cell's
master and place, and its sinks, with the base database. The nets rerouted are nearly all of the top's, since
the global route stage now routes every signal net afresh.

Global route without detours
----------------------------

The full global route of ``9ff5be1`` needed its overflow iterations, and they made the detours.
To see where its first iteration overflows, we ran it again without them
(``-congestion_iterations 0``, same script, two threads), and did the same for the base top's
own cells (its final database, every signal net afresh, the partitions' own views as its own
global route stage had them). These were diagnostic sessions outside the flow. Their figures are
the router's usage over capacity in each routing cell, summed by region:

======================================= ================================ ===========================
overflow in tracks                      ECO                              base top's cells
======================================= ================================ ===========================
over the ingress                        17,174 M6, 4,069 M4              1,318 M3, 51 M6, 17 M4
channels, mostly under the ingress      5,245 M6, 5,046 M4, 3,255 M2     363 M6, 151 M4, 105 M2
band east of the ingress                2,055 M2, 1,346 M4, 232 M6       85 M4, 57 M2, 19 M6
over bank 0                             1,786 M6, 196 M7                 57 M6
north strip                             274                              364
router's total                          41,111                           2,700
======================================= ================================ ===========================

Almost all of the ECO's overflow lies between x = 80 and 180 um, in the channel under the
ingress and over the ingress's east half, with a second patch in the band at x = 220 to 280 um.
Along the cut x = 140 um (tracks used of tracks present, blockages counted as used) the channel
carries M2 321 of 307, M4 274 of 250 and M6 217 of 187, and the ingress, which obstructs every
horizontal layer of the top, is given 131 M6 and 32 M4 tracks that it does not have. M6 over
bank 0, just south of the channel, uses 432 of its 766.

The cause is the moved writeback bus. Each bit leaves its register in the band east of the
ingress, passes the base's inverter near the old east-end pins (x = 250 to 360 um), a BUFx16f
repeater in the band (x = 173 to 290 um), a second one in the channel and the port buffer in the
channel (y = 131 to 134 um). The last two nets of every bit lie inside the channel or between the
band and the channel, so their first routes stay inside those boxes, in a channel that the base's
own nets (bank 0's eviction bus among them) already fill, and across the ingress, which has no
horizontal layer for the top. M6 over bank 0 lies outside every such box. The base's cells have
no westward bus, and their first iteration overflows mostly on M3 over the west end of the
ingress, which a few iterations move. The layer adjustments are the same in both, and the route
views give the ECO more M6 over the banks than the base's own route had (1,358,790 against
891,581 after adjustment), so neither explains the overflow. The overflow iterations then rerouted
every net through an overflowing cell, untouched ones included, until it was gone. By the
measure below, 617 nets ended over 1.5 times their reference, 289 of them untouched. By bus
(``detours.rpt`` of that route): 383 nets driven by repair buffers, most on the eviction and
writeback paths, 89 nets of unnamed logic, 80 bits of ``evict_data``, 43 outputs of the
writeback registers (``u_egress.wb_data``), 7 of ``u_egress.chosen_sector`` and a few others.
Of the 3,680 nets of the writeback paths 340 were over, of the 210 of the response paths one.
The worst was the QN net of the register of ``wb_data[185]``, 359.7 um against a half-perimeter
of 60.0 um (5.99 times). ``evict_data[277]``, whose base wire is 55.9 um, got 294.1 um of guides
up to the north strip, and the QN net of the register of ``wb_data[187]`` 360.8 um against
84.7 um.

Change
~~~~~~

The global route stage now routes in three steps (``eco/sau_top_groute.tcl``):

- The changed nets alone are routed once without overflow iterations against the base's wires.
  The routing cells where a layer overflows (24,933 cell layers, ``groute_overflow_first.rpt``)
  make up the congested region, and each untouched net with a wire on a layer through one of
  them loses it (5,190 nets). So does each net with a wire in the band east of the ingress or the
  channel under it, where the detailed route stalled around the base's wires: 16,187 in all. The
  other 1,480 keep the base's wires, the 812 clock nets theirs.
- The 3,890 nets from each writeback and response output back to its register or partition pin
  are routed first, with the overflow iterations, as critical nets (the timer loaded, placement
  estimates with the fitted layer values) and with resistance-aware layer assignment. The other
  17,480 nets without a wire are taken out of the block meanwhile.
- They are connected again and routed incrementally around the output paths.

The timer needs a Liberty view for the partitions' route views, so the stage writes a copy of
each partition's views under the route view's name. Nets with a port stay in the first route,
since connecting a port again during an incremental route stops OpenROAD with ORD-2008.

``make eco-detours`` measures every net's global route length (its guides) against its wire in
the base top's final database, or against its pins' half-perimeter where the net is new or a pin
of it moved, and lists those over 1.5 times and 5 um longer (``detours.rpt``). It also times the
writeback and response outputs at SS on the route's segments, with the layer values that the
top's own global route stage fits to the extraction, and with the base's extraction of the clock
nets, whose wires the ECO keeps (``groute_outputs.rpt``).

Trials
~~~~~~

Each trial ran a copy of the stage's script with one change, at two threads beside other runs
(the last through make at four), from the same edit stage database. The outputs were timed in
the route's own session, where the clock nets had no parasitics (launch at 420 ps, reference
register at 385 ps, against 523 and 527 ps on the base's extraction), so that column only ranks
the trials:

===================================================== ========== ========= ========= =========
global route                                          untouched  changed,  writeback writeback
                                                      detoured   new       nets      worst (ps)
===================================================== ========== ========= ========= =========
every signal net afresh (``9ff5be1``)                 289        71, 257   340       -697.0
region plus the whole band east of the ingress        338        92, 255   369       -1,362.8
region only, one route                                307        85, 266   362       -743.2
changed nets first, region after                      90         2, 29     30        -141.6
writeback and response chains first, no timer         0          0, 3      3         -98.2
chains first on M3 to M7 only                         1          0, 170    170       -142.6
chains first as critical nets, region only            0          0, 2      2         -20.7
===================================================== ========== ========= ========= =========

With the band east of the ingress routed afresh as well (this change) no net is over 1.5 times
its reference. That run was timed only on the base's clock extraction, below.

Routed first without the timer, the chains kept their length but the layer assignment put their
long runs on M2 (``wb_data[59]``: 87.8 um of M2 in the channel). On M3 to M7 alone they took M4
and M6, but 562 bits did not fit the channel's two layers and detoured over bank 0. As critical
nets with the timer they run on M6 and M7 at their half-perimeter. With the region only, two
repeater nets of the writeback paths (``net8841``, 184.1 um against a half-perimeter of
114.5 um, and ``net9447``, 171.0 against 113.8 um) went up over the ingress on M7, east in the
north strip and back down, and the writeback outputs read +18.3 ps on the base's clock
extraction.

Result
~~~~~~

``make eco-groute eco-detours ECO_BASE= ECO_THREADS=8 ECO_THREADS_groute=4`` at commit
``f3d4726``, on the edit stage database of the gated banks' base above (its stamp kept, so the
edit stage did not run again), in a build folder holding copies of the base top of ``ddbfd88``,
the bank of ``18f0249`` and the ingress views. The stage took about 8 minutes, the global route
of the output paths 2 min 23 s with 7 overflow iterations::

    congested region: 24933 routing cells overflow by layer
    global route: 16187 nets of the congested region lose their wires, 1480 keep the base's, 812 clock nets keep theirs
    global route: 3890 nets on output paths first, 17480 after them
    [INFO GRT-0018] Total wirelength: 292012 um
    [INFO GRT-0014] Routed nets: 4268
    [INFO GRT-0009] rerouting 17480 nets.
    [INFO GRT-0018] Total wirelength: 807701 um
    [INFO GRT-0014] Routed nets: 21748
    Total          5540264        832170           15.02%             0 /  0 /  0

The route of ``9ff5be1`` was timed the same way on its own segments, from a run of its script
that gave its congestion report line for line:

======================================================= ======================= =======================
figure                                                  every net afresh        this change
                                                        (``9ff5be1``)           (``f3d4726``)
======================================================= ======================= =======================
nets in the global route                                23,228                  4,268, then 17,480
signal nets keeping the base's wires                    0                       1,480
overflow iterations                                     19                      7 (output paths)
overflow at the end                                     0                       0
global route wire length                                1,042,740 um            807,701 um
untouched nets over 1.5 times their base wire           289                     0
changed and new nets over 1.5 times the half-perimeter  71, 257                 0, 0
writeback path nets over 1.5 times (of 3,680)           340                     0
response path nets over 1.5 times (of 210)              1                       0
QN net of the register of ``wb_data[187]`` (84.7 um)    360.8 um                84.4 um
``evict_data[277]`` (55.9 um in the base)               294.1 um                55.9 um
writeback outputs at SS, 590 ps budget                  -652.5 ps, 340 miss     +13.9 ps, none miss
response outputs at SS, 530 ps budget                   +400.0 ps               +405.4 ps
worst setup slack of the top, TNS                       -652.5 ps, -31.5 ns     +13.9 ps, 0
pins over the slew limit, over the capacitance limit    325, 7                  0, 0
======================================================= ======================= =======================

The timing is on the global route's segments with the fitted layer values, the clock nets on the
base's extraction (812 nets), at SS (``groute_outputs.rpt``). For ``9ff5be1`` it reads 652.5 ps
late where its sign-off read 689.6 ps. The worst writeback path is now ``wb_mask[3]``: the
register 98.2 ps, two BUFx4f 46.2 and 41.6 ps, the base's INVx4 41.2 ps, two BUFx16f repeaters
92.6 and 85.8 ps, the port buffer 120.3 ps (with the 125 um repeater net before it, 93 um of it
on M2) and 11.0 ps of wire to the pin. Every net of the path is within 18 um of its
half-perimeter. The register sits at x = 256 um and the inverter at x = 354 um, so the bit runs
98 um east before it turns west. Hold was not timed on these estimates.

The route stage's pin access check (``eco/sau_top_access.tcl`` in make's environment, run by
hand at four threads, since make runs it at the edit stage's count) passes on this database::

    cell pins without access point            0
    partition pins without access point       0
    connected pins without access point       0
    placed cells                           2410
    kept wires over placed cells              0

Every one of the 21,748 signal nets without a wire has guides, and every clock net keeps its
wires. Of the nets with a pin in the band where the kept-wire detailed route stalled (x 180 to
320 um, y 120 to 180 um), 15,501 are routed afresh and 27 keep the base's wires. The layout is
ready for the route stage. What was not run: the route stage (about 22 GB), the final stage and
the sign-off on this global route, so none of these figures has been seen on an extraction. The
edit stage was not changed, and its counts stand (1,289 cells added, 560 resized, 618 moved).

Open
----

- The layout of this global route has not been routed in detail: the route stage needs about
  22 GB. It would route 21,748 nets against the 1,480 wires kept from the base and the clock
  wires.
- The detours of the full global route of ``9ff5be1`` stand in its sign-off: 1,434 nets at least
  half as long again as in the base, the writeback outputs 689.6 ps late at SS and 283 pins over
  the slew limit.
- The three router markers against VDD straps that the sign-off does not count.
