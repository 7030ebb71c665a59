Ingress hold before the detailed route
======================================

The ingress of commit ``a82f116``, rebuilt from an empty folder (*Building from an empty folder*),
ended its sign-off open on slack alone: hold -4.0 ps at SS (``rst_n`` and ``rsp_ready`` into
``rsp_valid``), -4.4 ps at TT on 8 endpoints and -3.8 ps at FF on 12 (skid inputs such as
``in_data[124]``), and setup -1 ps at SS on ``scan_in[3]`` into a link register's scan input,
timed in function. Hold was repaired after the detailed route, where a new cell needs a route of
its own, and the flow timed SS and FF only. This run moves the hold repair to the global route
stage, at all three corners and with a margin for the detailed route, so that the router routes
the hold buffers with every other net. We stopped before the detailed route.

Every run used four threads. Figures are setup at SS and hold at SS, TT and FF in ps, worst and
total, from the stage reports, on global-route estimates unless marked.

Cause
-----

The clean build's own global route stage already asked for 10 ps of hold, and left -7.1 ps at
SS and -10.3 ps at FF. ``repair_timing -hold`` put in 36 buffers and stopped (RSZ-0064), and its
first endpoint was ``rsp_valid``, 27.8 ps short with the margin. The repair stage then routed
the whole block again, repaired it on a new global route with 4 ps of hold margin, and the
extraction of that route read the last misses 4 to 10 ps worse.

We timed the same netlists on both parasitics at all three corners, for every endpoint within
15 ps of a hold miss on the estimate (extracted less estimated, ps):

=========================================== ====== ====== ====== ====== ====== =======
step                                        paths  corner p5     p10    median worst
=========================================== ====== ====== ====== ====== ====== =======
global route to ``12_droute``               skid   SS     -2.8   -2.4   -0.8   -15.9
global route to ``12_droute``               skid   TT     -1.5   -1.2   0.0    -11.9
global route to ``12_droute``               skid   FF     -1.0   -0.7   0.3    -9.8
global route to ``12_droute``               reset  FF     +4.4   +4.8   +5.5   +4.4
repair stage's route to its extraction      skid   SS     -9.3   -4.6   -1.5   -9.7
repair stage's route to its extraction      skid   TT     -3.5   -2.9   -1.1   -7.2
repair stage's route to its extraction      skid   FF     -2.8   -2.3   -0.5   -9.6
repair stage's route to its extraction      reset  FF     -7.3   -7.3   -6.7   -8.2
=========================================== ====== ====== ====== ====== ====== =======

The worst skid input of the first route, ``in_data[124]``, lost 10 ps in its port net alone: the
global route gave it 8.2 fF where the routed net has 3.4 fF, a detour at the north edge's pins.
The reset's paths moved by 4 to 9 ps either way, since the two routes differ in its buffers:
before the repair stage the reset had its buffers that fed only buffers, after it the port
buffer drives long nets to both ends of the south edge, which read 6 to 9 ps faster once routed. Setup moved the other way on the
skid inputs (median +4 ps, worst -1.4 ps). We take 10 ps as the hold margin on the estimate,
which covers every endpoint but that one port net.

The skid inputs cannot take the whole margin. Their flops stand 17 ps before the registers'
mean at SS and 10 ps before it at FF, the input delay counts from the mean with 5% derate on both
clock paths, and a buffer costs about twice its FF delay at SS. At the global route of the clean
build they had 24 to 30 ps of setup and needed 15 to 18 ps more at FF for the margin.

Changes
-------

- ``corners.tcl`` times the corners that a level names in ``flow_corners`` (default SS and FF),
  and reads the extraction at each. The ingress names TT as well.
- ``groute.tcl``, where a level asks: the reset's buffers that feed only buffers and every buffer
  below its first row go before the route, the tie cells are split, and output registers within
  5 ps of setup on placement estimates turn SLVT. Hold is repaired at every corner with
  ``groute_hold_margin`` (10 ps on the ingress). Loads still short of it get a BUFx2 where they
  have 20 ps of setup at SS, setup is repaired once more with 5 ps and no buffer removed, and each
  BUFx2 then takes the slowest Vt that keeps its loads' setup. These are the steps that the
  repair stage made on the routed layout, moved into procedures that both stages share.
- ``eco.tcl``: a level that sets ``eco_swaps_only`` makes Vt swaps alone, so no cell is added
  after the detailed route: output registers that miss setup on the extraction turn SLVT, and
  the hold pass slows the paths that still miss hold. The ingress does.
- ``cts.tcl``: a reset flop that an input named in ``reset_balanced_inputs`` also reaches stays on
  the builder's leaf instead of the reset's late leaves. The ingress names ``rsp_ready``.
- The function SDC gives ``scan_in`` 900 ps (below), and the sign-off configuration names it.
- ``utilization_window`` is 50 to 54%.

What the tools did
------------------

- ``repair_timing -hold`` made no change at the global route once the reset's fan-out was flat.
  It stopped on ``u_counters.valid_in`` (RSZ-0064), as in the repair stage, and the BUFx2 pass did
  the work: 256 to 258 nets.
- A master swapped under global-route estimates leaves the nets of that cell without wires until
  the next estimate. One buffer read 37.7 ps of setup after the swap and 30.8 ps once estimated
  again, and hold 6 ps off the other way. A Vt pass after the route like the repair stage's, run
  at the global route, made 434 swaps on those readings and left setup at -36.7 ps, so it was
  dropped. The BUFx2 cells now take their Vt in three steps (RVT, LVT, SLVT), with an estimate
  after each.
- Any repair command after such a swap, or after a swap under an earlier placement estimate that
  was not taken again, stopped with EST-0104. The output registers are therefore swapped on
  placement estimates, taken again, before the route, and the BUFx2 cells' Vt is chosen last.
- ``rsp_valid`` first got a leaf of its own aimed at the mean. A delay cell on it put it 17 ps
  after the mean at SS instead of 11 ps before, and the tree's hold repair then padded
  ``rsp_ready`` with 53 ps of buffers. Without the delay cell it landed 13 ps before the mean on
  the rebuilt placement, and ``rst_n`` missed its setup by 13.9 ps at the global route. It now
  stays on the builder's leaf.
- On the rebuilt placement ``ctl_flush_req``, on a reset leaf 30 ps after the mean, read -14 ps
  at its output at the global route, where placement estimates had shown it more than 5 ps clear,
  so the repair stage swaps output registers on the extraction too.

Scan input budget
-----------------

In function mode ``scan_in[3]`` missed setup by 1 ps against the links' 1000 ps, after the repair
stage's hold buffer. The top drives the ingress's ``scan_in`` pins from its own ``scan_in``
ports on the south edge (470 ps of budget) through three repeaters across the channels and the
band. On the routed top of *Building from an empty folder* (``final.spef``, function SDC) the
data reach the ingress's pins at SS at these times after its registers' mean (472.7 ps, its
``clk`` pin at 190.4 ps plus its view's 282.3 ps):

=========== ================= ================ ================
ingress pin top port          arrival (ps)     after the mean
=========== ================= ================ ================
scan_in[0]  scan_in[8]        1087.6           615
scan_in[1]  scan_in[9]        1338.6           866
scan_in[2]  scan_in[10]       1281.2           809
scan_in[3]  scan_in[11]       1292.0           819
=========== ================= ================ ================

The function SDC now gives the four scan inputs 900 ps, and the top's path through the
ingress's view still checks the sum (157.4 ps of setup on ``scan_in[3]``). The minimum stays at
zero in both modes, since shift mode times the same wires.

Rebuild
-------

``make ingress-groute FLOW_THREADS=4`` in our build folder, from synthesis (the netlist was
byte for byte the clean build's), at commit ``471f0a7``. The new scan budget changed the
timing-driven placement, so every stage from the floorplan is new. The placed ingress reads
52.4% (``make ingress-check``, 50 to 54% allowed) and -3.8 ps of setup on ideal clocks, against
-13.4 ps in the clean build.

================================= ============== ============== ============== ==============
stage                             setup SS       hold SS        hold TT        hold FF
================================= ============== ============== ============== ==============
clean build, cts                  -25.6 / -377   -13.2 / -22    .              -12.6 / -109
clean build, groute               -27.5 / -341   -7.1 / -155    -10.1 / -1,276 -10.3 / -1,679
this run, cts                     -12.1 / -14    -29.4 / -227   -21.7 / -246   -18.8 / -448
this run, groute                  -11.6 / -13    -21.1 / -46    -13.8 / -34    -11.6 / -39
================================= ============== ============== ============== ==============

The clean build's TT column is its global route stage run again with the typical corner loaded
(same database, same result at SS and FF). The global route ended without overflow (271 mm).
The stage removed 4 reset buffers, swapped 3 output registers to SLVT, put 244 BUFx2 cells in
(230 of them LVT, 12 RVT, 2 SLVT after the fit), and the tree stage's hold repair made 2 buffers
before it stopped (RSZ-0064). Clock pins see at most 50.7 ps at SS.

Total hold is down from -1,679 to -39 ps at FF, and every skid input but four (down to -2.1 ps
at FF) meets hold on the estimate, most of them with less than the margin because their setup
is at zero. The worst endpoints are not the skid's:

- ``rst_n`` into bank 1's ``credits[2]`` and ``credits[1]``, -21.1 and -6.9 ps at SS. The tree
  stage hung their reset leaf 52 ps after the mean at SS with three delay cells this time
  (``reset_clkbuf_2``), where the clean placement had 12 ps.
- ``in_valid`` into ``u_counters.valid_in``, -12.5 ps at TT. Its setup at SS is 19 to 22 ps, just
  under the 20 ps that the BUFx2 pass asks, and ``repair_timing -hold`` stops on it first.
- ``rsp_ready`` into ``rsp_valid``, -6.7 ps at FF. The builder's leaf that it stays on
  (``clkbuf_leaf_2_clk_regs``, 15 sinks) arrives 30 ps after the reference register at FF with
  derate, so the balanced leaf at SS is late at FF.
- Setup: ``ctl_flush_req`` -11.6 ps and ``ctl_fence`` -1.3 ps at their outputs, on a reset leaf
  30 ps after the mean. The repair stage swaps such registers to SLVT on the extraction.

Earlier runs of the same stages outside ``make`` on the clean build's placement, while the
scripts were being written. The first two share one tree, in which ``rsp_valid`` had a leaf of its
own that a delay cell put 17 ps late; the third has that leaf without the delay cell:

=============================================== ============== ============== ============== ==============
run                                             setup SS       hold SS        hold TT        hold FF
=============================================== ============== ============== ============== ==============
BUFx2 pass, no Vt fit, no output registers      -19.3 / -265   -8.5 / -34     -10.2 / -56    -9.5 / -62
BUFx2 pass with Vt fit                          0.0 / 0        -5.9 / -15     -7.6 / -28     -6.1 / -42
own leaf early, Vt fit, second setup repair     -4.9 / -9      -5.3 / -12     -7.5 / -27     -6.2 / -29
=============================================== ============== ============== ============== ==============

Estimate for the route
----------------------

The detailed route and the repair stage were not run. From the two earlier builds, on the
endpoints within 15 ps of hold:

- The skid inputs keep most of their hold (median 0 to 1.5 ps lost, 5% of them 1 to 3 ps at SS
  and FF) and gain about 4 ps of setup. The few with a port net detoured at the north edge by the
  global router lost up to 10 ps (16 ps once at SS). With setup gained, the repair stage's Vt
  pass can slow their BUFx2 (230 are LVT) or port buffers by one step for 3 to 6 ps at FF, which
  covers all but such a detour.
- The reset's paths moved 4 to 9 ps either way, so bank 1's credits, ``valid_in`` and
  ``rsp_valid`` will stay short by about their present figures, give or take that much. A Vt swap
  cannot close -21 ps; these need their leaves fixed in the tree stage first.
- Setup on the extraction should read a few ps better than here, and ``ctl_flush_req`` should
  gain about 10 ps from its SLVT twin, which may not be all of its -11.6 ps.
- The router has about 250 more cells than in the clean build and no held wires, so it should
  take its usual five to seven passes (about 100 minutes at four threads). No cell is added after
  it, so DRT-1231 cannot come from the repair stage.

We do not expect this layout to pass hold after the route. It should be routed only after the
reset leaves are mended (next steps).

Not run
-------

The detailed route, the repair stage, the final stage and sign-off were not run on this layout.
The bank and the top were not rebuilt; their stages read the changed shared scripts but set none
of the new settings, so they run as before (their stamps change, so they rerun). The ECO
revision was not touched.

Open, and next
--------------

- The tree stage's reset leaves depend on the placement: on this one a leaf took three delay
  cells and landed 52 ps late at SS. The leaves should be hung by their arrival at both SS and
  FF, and with a finer step than a delay cell, before the hold margin can hold on the reset's
  paths. ``rsp_valid`` needs the same: a net at the mean at both corners, not the builder's leaf.
- ``u_counters.valid_in`` needs its BUFx2 with 19 ps of room, or its own branch of ``in_valid``.
- ``rst_n`` comes from the top's synchronizer through the top's wires. A hold budget derived from
  that path, as for ``scan_in``'s setup, would remove most of the reset's hold misses.

Reset budget and leaves placed by slack
---------------------------------------

The second round took up those three items, rebuilt the ingress from the floorplan and judged it
at the global route, at four threads in our own build folder.

The reset's budget came first, since it decides where the reset leaves may stand. The top drives
the ingress's ``rst_n`` from its synchronizer at the south edge through the test-mode bypass and
six buffers across the channels. We timed that path on the routed top of *Building from an empty folder*
(``final.spef``, function SDC, all three corners) against the ingress's registers as its views give
them (``clk`` pin plus ``min_clock_tree_path`` or ``max_clock_tree_path``):

======== ============= ============== ====================================================
corner   pin arrival   ``clk`` pin    after the ingress's registers (ps)
======== ============= ============== ====================================================
SS, max  1009.8        187.3 (early)  622 after the earliest (200.9 ps view insertion)
SS, min  881.8         210.2          389 after the latest (282.3 ps)
TT, min  664.6         171.2          285 after the latest (208.9 ps)
FF, min  524.1         149.4          207 after the latest (167.5 ps)
======== ============= ============== ====================================================

The function SDC now gives ``rst_n`` 100 ps to 800 ps instead of the links' 0 to 1000 ps, which
leaves the top 107 ps at FF and 178 ps at SS. The sign-off configuration names the same budget,
and the top still times the sum through the ingress's view (its slack on the reset was 459.6 ps
at SS and 259.5 ps at FF on that layout). With 200 ps more setup on the reset, its flops no
longer need late leaves (``reset_clock_delay`` is now 0).

The tree stage no longer hangs these leaves by their arrival at SS with delay cells behind them.
Each reset leaf, and now also a leaf for the registers that ``in_valid`` and ``rsp_ready`` reach
(``valid_in``, ``in_ready``, ``rsp_valid`` and both skid ``entry_valid`` flops), is tried on the
five nets of its domain nearest the target, each with six buffer sizes (RVT BUFx2 and BUFx3, LVT
BUFx2 to BUFx12). The SDC is read with the tree first, and the pair that leaves the registers
least short of 20 ps of setup at SS and 10 ps of hold at SS, TT and FF is kept. Among pairs
without a shortfall, the one nearest the registers' mean at both SS and FF wins, and no pair may
put a leaf more than 25 ps from the mean at either corner. The step takes about 70 s a leaf, and
``reset_balanced_inputs`` is gone, since ``rsp_valid`` is now judged on ``rsp_ready``'s hold.

The first rebuild gave these leaves to the ungated tree's registers alone. Its global route met
hold (+6.4 ps SS, +6.2 ps TT, +4.1 ps FF) but missed setup by 12.8 ps on ``in_valid`` into both
skid ``entry_valid`` flops. The timing-driven placement had put them and their input buffer at
x = 119 um, 65 um east of the ``in_valid`` pin, and the builder hung their gated branches 35 ps
before the mean at SS. The second rebuild gives every register that the named inputs reach a
leaf, gated ones too, and their leaves moved from about 40 ps early to within 5 ps of the mean.

What the leaves became (``10_cts.log``), off the registers' mean at SS and FF:

====================== ========= ================================= ============== ==============
leaf                   registers hung on, size                       SS (ps)        FF (ps)
====================== ========= ================================= ============== ==============
``reset_clkbuf_0``     7         leaf 13 of the free tree, BUFx12  +2.0           +2.0
``reset_clkbuf_1``     11        the root's delay net 1, BUFx8     -3.9           +2.2
``reset_clkbuf_2``     3         the root's delay net 0, BUFx8     -2.3           +0.2
``reset_clkbuf_3``     1         leaf 10 of the free tree, BUFx4   +25.0          +10.9
``reset_clkbuf_4``     3         leaf 10 of the free tree, RVT x2  +27.6          +8.0
``reset_clkbuf_5``, 6  1 each    skid entry trees, BUFx4           +5.1, -0.1     +2.8, -0.5
====================== ========= ================================= ============== ==============

Leaf 3 holds ``rst_n_q`` and leaf 4 ``rsp_valid``, ``in_ready`` and ``valid_in``. Both stand late
at SS because their hold needed it, and the RVT leaf behind leaf 10 puts leaf 4 only 8 ps late at
FF. The previous round had four of these leaves 30 to 52 ps late at SS.

Results, worst and total in ps, on the stage reports (estimates):

==================================== ============== ============== ============== ==============
stage                                setup SS       hold SS        hold TT        hold FF
==================================== ============== ============== ============== ==============
first round, groute (``471f0a7``)    -11.6 / -13    -21.1 / -46    -13.8 / -34    -11.6 / -39
placed (ideal clocks)                +7.4 / 0       .              .              .
first rebuild, cts                   -13.3 / -24    +1.0 / 0       -2.6 / -58     -3.1 / -399
first rebuild, groute                -12.8 / -31    +6.4 / 0       +6.2 / 0       +4.1 / 0
second rebuild, cts                  -13.3 / -24    -5.4 / -5      -3.9 / -89     -5.0 / -457
second rebuild, groute               -2.2 / -3      +5.7 / 0       +2.3 / 0       +1.2 / 0
==================================== ============== ============== ============== ==============

The placement, and so the tree builder's result, is the same in both rebuilds (the same
netlist as the clean build, WNS +7.35 ps on ideal clocks against -3.8 ps in the first round, since
the reset's setup no longer pulls on it). The global route ended without overflow (270 mm, M2 at
63%). The tree stage put in 227 hold buffers before it stopped (RSZ-0064), and the global route
stage 244 BUFx2 cells (239 of them LVT). The worst clock pin sees 57.8 ps at SS, on a scan
lock-up latch.

On the estimate every flop that takes ``rst_n`` keeps at least 32 ps of hold at every corner, and
the reset's paths at least 68 ps of setup. The misses left are setup on ``rsp_valid``'s output (-2.2 ps), whose register is LVT and
which the repair stage turns SLVT on the extraction, and skid inputs within 0.2 ps of zero. Hold
keeps 1.2 ps at FF on the skid inputs, short of the 10 ps margin: their setup is at zero, so the
BUFx2 pass could not give more. By the comparison above the detailed route costs the skid inputs a
median of 0 to 1.5 ps of hold and gives about 4 ps of setup, so we started the detailed route.

Detailed route
~~~~~~~~~~~~~~

``make ingress-final FLOW_THREADS=4`` started the detailed route at 04:35 on the global route of
commit ``1e81b73`` (log ``build/flow/sau_ingress/logs/12_droute.log`` in our build folder). It
took 27 minutes a pass, against about 20 in the earlier builds, with up to 10.3 GB:

====== ===========
pass   violations
====== ===========
0      13,624
1      2,803
2      2,463
====== ===========

The third pass started at 06:21, and this record was written during it. The earlier builds needed
five passes (13,397, 2,758, 2,231, 115, then none). The make run was stopped by its process id,
so that the repair stage would not start unattended, and the router was left to finish.

Not run
~~~~~~~

The repair stage, the final stage, the abstracts and the ingress's sign-off did not run on this
layout, so there is no figure on extracted parasitics yet. The estimate above says that the skid
inputs should keep hold within about 1.5 ps of their 1.2 ps at FF, and that ``rsp_valid``'s output
needs its SLVT twin from the repair stage. Neither is measured.

Only ``flow/scripts/cts.tcl`` among the shared scripts changed. The bank now balances its port
branches in the same block too, so the leaves are placed by slack only where a level sets
``clock_leaf_steps``, and the SDC is read early only there. A level without it keeps the step by
arrival and delay cells, on the same flops (the bank sets neither ``port_leaf_inputs`` nor
``reset_balanced_inputs``), so it builds as before. Its cts stamp changes, so the stage reruns. The
top has its own tree stage. Neither was rebuilt, and the merged script was only checked to parse.

The layout above was built with the scripts of ``1e81b73``. The merged ``cts.tcl`` differs from
them (the bank's macro clock changes and the fallback above), so ``make ingress-final`` would now
rerun the ingress from its tree stage. To finish the running route instead,
``make ingress-final FLOW_THREADS=4 -o build/flow/sau_ingress/stamps/cts`` keeps the tree stage as
it is, since no other stage's stamp changes.

Next
~~~~

- Let the route end, then run ``make ingress-final ingress-abstract`` and the sign-off, and
  compare the extraction with the estimates in the tables above.
- If the skid inputs lose more hold than the Vt pass can give back, the skid's gated branches,
  which the builder hung 33 to 36 ps before the mean at SS, are the next lever: a later branch
  gives their setup room that the BUFx2 pass can spend.
- The top should be rebuilt on the new views, and its flat timing checked against the reset's
  new budget (the top's slack on ``rst_n`` through the old view was 459.6 ps at SS and 259.5 ps
  at FF).


Routed and signed off
---------------------

The merged tree script gave the ingress the same tree stage database as ``1e81b73`` (its global
route stamp did not change), so the layout above was routed on in the main build at ``a7804c0``.
The detailed route ran at eight threads in one piece of the router's whole schedule: 13,624,
2,803, 2,463, 95, 13, 9, 9 and 0 violations in eight passes (about 80 minutes). The repair stage
then made its Vt swaps only (eight cells to a slower Vt for hold, and ``rsp_valid``'s output
register to SLVT), and no wire moved.

=========================== ================== ================== ==================
figure (ps)                  SS                 TT                 FF
=========================== ================== ================== ==================
setup, global route          -2.2               +33.4              +46.1
setup, extracted, before     -0.1               +38.5              +58.6
setup, repair stage          +1.1               +38.5              +58.6
hold, extracted, before      -8.8               -2.6               -3.5
hold, repair stage           +5.1               +5.3               +1.3
setup, sign-off (func)       +0.8               +39.7              +58.4
hold, sign-off               +5.3               +6.1               +0.5
=========================== ================== ================== ==================

The sign-off (``signoff run signoff/sau_ingress.toml -j 6 --record``, commit ``f608731`` with the
pending row removed) ends::

  PASS  slack        30 of 30 items passed
  SIGNOFF PASS sau_ingress: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The worst hold path at FF is ``in_valid`` into the skid's ``entry_valid`` (+0.45 ps), and the worst
setup path at SS an input into a skid entry (+0.8 ps). Both margins are thin: flat timing of the
whole unit read hold inside a partition 4 to 6 ps worse than the partition alone in earlier runs,
so the flat check on the rebuilt top is the one that decides. The first run of this sign-off
failed only on ``record``, since the figures of ``runs/signoff.csv`` came from the top's bench
(finding 6 moved the ingress to its own bench), and on the pending row, which had nothing left
under it. The recorded figures were renewed with ``--record``.
