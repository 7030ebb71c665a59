Repairing the routed ingress
============================

The ingress rebuilt at commit ``6ec9123`` was routed to ``12_droute.odb``, and its repair stage
stopped with DRT-1231 (``runs/ingress-close.rst``). We ran the repair stage of this branch on a
copy of that database with ``make -o build/flow/sau_ingress/12_droute.odb ingress-final``, four
threads, so synthesis, placement, the tree and both routes were not run again. The views were
then written with ``make -o build/flow/sau_ingress/14_final.odb ingress-abstract``.

The top is routed against the ingress's view, so the stage may change only cells and wires
inside the partition. The LEF that ``ingress-abstract`` wrote after the repair is byte for byte
the one written before it.

Reset paths
-----------

Twenty of the 25 setup misses were ``rst_n`` into the flops that take it from the port. From the
sign-off report of the rebuilt ingress, at SS::

    1275.2 ^ rst_n (in)
    1291.0 ^ input281/Y (BUFx12f_ASAP7_75t_SL)
    1308.8 ^ place3235/Y (BUFx12f_ASAP7_75t_SL)
    1329.1 ^ rebuffer3427/Y (BUFx6f_ASAP7_75t_SL)
    1345.8 ^ place3234/Y (BUFx12f_ASAP7_75t_SL)
    1401.3 ^ _33207_/Y (AND4x1_ASAP7_75t_SL)
    1401.4 ^ g_bank[0].u_link.credits[2]$_SDFF_PN0_/D
                                         -25.4   slack (VIOLATED)

The port buffer, ``place3235`` and ``rebuffer3427`` stand within 1.4 um of each other at the
``rst_n`` pin (x = 86 um). Four buffers of the reset's fan-out drove nothing but other buffers
(``place3235``, ``rebuffer3427``, ``rebuffer3434``, ``rebuffer3436``), and each cost 17 to 23 ps
at SS in front of the long wires to both ends of the south edge. The repair's own rebuffering
could not take them out, because it times new nets without wires.

The stage now removes every buffer of the reset's fan-out whose loads are all buffers, and moves
those loads to its driver's net (``eco_reset_fanout``). That takes one stage from every reset
path, and two from those of bank 0's link, ``in_ready`` and ``ctl_flush_req``. It also takes
about half as much from the same paths at FF, where the reset flops' leaves arrive late and the
closest had 7 ps of hold. No SPEF exists for a changed net until it is routed, so we judged three
changes on placement parasitics, before and after each, over the 24 flops that ``rst_n`` reaches:

================================================ ================ ================
change to the reset fan-out                      setup gain, SS   hold loss, FF
================================================ ================ ================
buffers that feed only buffers (used)            +8 to +31 ps     2 to 27 ps
as above, and every buffer below the east branch +7 to +31 ps     2 to 27 ps
one new buffer per group of loads within 20 um   -18 to +33 ps    up to 27 ps
================================================ ================ ================

The credit flops of banks 1 to 3 gain one stage only (+8 to +9 ps), against misses of up to
25.0 ps. Flattening the east branch as well gave them +19 ps for 14 ps of hold, which would have
left ``rst_n_q`` and several credit flops short of hold, so we kept the first change.

Outputs and the skid
--------------------

``rsp_valid`` (-4.2 ps) and ``in_ready`` leave flops on the reset's late leaves (``rsp_valid``
33 ps after the mean at SS). Those registers turn SLVT in place where their output still misses
setup (``eco_output_flop_vt``), which keeps their footprint and wires.

The skid's setup misses (``in_valid`` -19.8 ps, ``in_data[60]`` -19.6 ps) were hold buffers of
the tree stage, BUFx2 RVT driving two or three flops (50.7 ps at SS), with 14 to 17 ps of hold in
hand at FF. ``repair_timing -setup`` resized them. Its hold repair leaves the skid's data inputs a
few ps short, and the stage's own BUFx2 in front of late loads now needs 20 ps of setup slack at
SS instead of 24 on the ingress, since the misses that 24 ps left there were under 3 ps.

DRT-1231
--------

The stage routes in a session of its own and, when the router stops with DRT-1231, destroys the
wires of the named pins' nets and routes again, for at most three rounds. With five passes a
round, both rounds stopped in the third pass (the router's second optimization iteration), each
on a pin of a net that the stage had not touched and a different pin each time::

    [ERROR DRT-1231] Pin g_bank\[3\].u_queue.g_slot\[5\].slot_bits\[24\]$_DFF_P_/D does not have access point
    round 1: DRT-1231 on ..., net g_bank\[3\].u_queue.g_slot\[5\].slot_next\[24\] loses its wires
    [ERROR DRT-1231] Pin u_skid.g_entry\[1\].entry_bits\[24\]$_DFF_P_/SI does not have access point
    round 2: DRT-1231 on ..., net _01294_ loses its wires

The first pin is the one on which the stage stopped in ``ingress-close``, with a different
repair, so the stop belongs to the routed layout rather than to the cells that the stage adds.
The second round got past the first pin and stopped at 60% of the same pass. Each round costs
about 45 minutes up to that point, and the count stayed at 803 and 554 after the first two
passes of both rounds and between 552 and 561 in the third. We stopped the third round in its
first pass and set the ingress to two passes (``eco_route_passes``). The retry stays for any pass.

The first run with that setting passed ``-droute_end_iter 2``, which the router takes as the
number of its last iteration, counted from 0. It ran a third pass and stopped on bank 3's
``slot_bits[24]`` again, and we stopped it in its second round. The stage now passes one less
than the number of passes, and the bank keeps ``-droute_end_iter 5``.

Result
------

The stage changed 1.31% of the cells: 283 added (1 slew buffer, 43 hold buffers of
``repair_timing`` and 239 BUFx2 in front of late loads), 2 resized, 3 turned to another Vt and 4
removed. It rerouted 561 nets, 7 of them with local guides, and the router counted 803 and 554
violations in its two passes. Figures in ps from the stage reports, on OpenRCX parasitics:

================= ================================ ================================
figure            before (``12_droute.odb``)       after the repair stage
================= ================================ ================================
setup SS          -25.4, TNS -380                  -43.5, TNS -605
hold SS           -11.7, TNS -323                  -8.4, TNS -8.4 (one endpoint)
hold FF           -9.8, TNS -1,764                 -4.9, TNS -12.5 (five endpoints)
clock pin slew    47.7 at SS                       47.7 at SS
LEF view          .                                byte for byte the same
================= ================================ ================================

``signoff run signoff/sau_ingress.toml -j 4 --only timing`` on this layout (6 minutes) read::

    OPEN  slack        23 of 30 items passed, 98 s
          fail setup/func/SS: -0.041186 ns (at least 0), rst_n to g_bank[3].u_link.credit_in$_SDFF_PN0_/D; 26 of 9614 endpoints miss
          fail hold/func/FF: -0.00487 ns (at least 0), rsp_ready to u_response.rsp_valid$_SDFF_PN0_/D; 5 of 9614 endpoints miss
    SIGNOFF PARTIAL sau_ingress (not signed off): 7 passed; open: slack

=================== ==================================== ==================================
sign-off figure     rebuilt ingress (``ingress-close``)   after the repair stage
=================== ==================================== ==================================
setup, SS           -25.4 ps, 25 endpoints               -41.2 ps, 26 endpoints (23 from
                                                         ``rst_n``, 3 skid inputs to -7.2)
output setup, SS    -4.2 ps (``rsp_valid``)              +2.4 ps
hold, SS / TT / FF  -11.8 / -11.0 / -9.8 ps              -6.0 / -7.9 / -4.9 ps
hold endpoints, FF  500                                  5
hold, shift SS      -11.6 ps                             -8.3 ps (``rsp_ready``)
parasitics, corners pass                                 pass
electrical, clocks  pass                                 pass
sdc                 fail (link inputs, declared later)   pass
=================== ==================================== ==================================

Hold is nearly closed: at FF only ``rsp_ready`` into ``rsp_valid`` (-4.9 ps), ``in_data[101]``
into both skid entries (-3.9 and -3.4 ps) and two inputs at -0.1 ps are left. Setup on the reset
is worse than before, for two reasons that the final extraction shows:

- The stage times the changed nets without wires, so it saw the faster reset 14 ps short of hold
  at FF. ``repair_timing -hold`` put RVT BUFx2 cells into the reset's fan-out (``hold4061``
  after ``place3230``, 46.8 ps at SS), and the BUFx2 pass put a buffer in front of 13 reset
  flops (``eco_hold_125`` in front of bank 3's ``credit_in``, 21.2 ps), since they showed more
  than 20 ps of setup without wires::

      1295.6 v input281/Y (BUFx12f_ASAP7_75t_SL)
      1339.0 v place3230/Y (BUFx12f_ASAP7_75t_SL)
      1385.8 v hold4061/Y (BUFx2_ASAP7_75t_R)
      1415.2 v _33355_/Y (AND2x4_ASAP7_75t_SL)
      1436.4 v eco_hold_125/Y (BUFx2_ASAP7_75t_SL)
                               -43.5   slack (VIOLATED)

- The rerouted wire from the port buffer to ``place3233`` at the east end is slower than the one
  it replaced. ``input281`` and ``place3233`` now take 73.1 ps, where ``input281``, ``place3235``
  and ``place3233`` took 66.6 ps, so the east credit flops lost the stage's gain.

``signoff run signoff/sau_ingress.toml -j 4 --only drc,lvs`` then failed LVS::

    FAIL  lvs          6 of 7 items passed, 40 s
          fail shorts: 23 shorts: VDD to _05296_ to net281, eco_hold_204_net to net2242 to net4082,
          net2808 to net4124, clknet_leaf_10_u_skid.g_entry[1].entry_clk to eco_hold_174_net, ...

The DRC deck, on 36 of the die's 85 windows, failed one rule that stock blocks do not break
(M4.AUX.3, ``M4 may not bend``, two markers at (130.6, 13.8) um).

So the router's count after two passes holds real shorts, several on nets of the stage's own
buffers, and not only the spacing violations that it reports on the untouched layout. Two passes
are not enough, and three stop with DRT-1231. The repaired layout in the build folder
(``final.odb``, ``final.gds`` and the Liberty views) must not be used. Its LEF is the same as
before, and copies of the views written before the repair were kept in the build folder.

Left open by the first round
----------------------------

- Setup from ``rst_n`` (-41.2 ps at SS in sign-off). The hold repair and the BUFx2 pass
  must leave the paths from ``rst_n`` alone while their nets have no parasitics, or time them on
  an estimate of their wires, and the long branch to the east end should keep its buffer at the
  pin. Neither was run again, since a run takes about 80 minutes.
- Hold at FF on ``rsp_ready`` and ``in_data[101]``, and setup on three skid inputs
  (``in_data[124]`` into both entries, -7.2 ps, and ``in_data[59]``, -0.7 ps, which took a BUFx2
  with the 20 ps room).
- The router stops with DRT-1231 in its third pass on the ingress, on a new untouched pin in each
  round, and two passes leave 23 shorts. The stage needs a cure that finds every such pin at
  once, or a router schedule that passes the third iteration, before the ingress can be
  repaired.
- The full sign-off with ``--record`` was not run on this layout, so ``runs/signoff.csv`` still
  has no row for the ingress.

Routing the whole block again
-----------------------------

The second round changes the stage for the ingress in five ways, each under a setting of the
ingress in ``flow/sau_ingress/settings.tcl``:

- After the fill comes out, every signal wire is destroyed, and a global route of the edited
  layout gives every net new guides (``eco_route_all``). The repair is timed on that route's
  estimates and runs in two rounds, the second on the estimates of the incremental route that
  ends the first. The detailed router then routes the whole block at eight threads and runs to
  its own end, as the routing stage does.
- The reset's tree also loses every buffer below its first row (``eco_reset_flat_branches``).
- The reset's buffer tree is kept from ``repair_timing -hold`` (``eco_hold_skips_reset``).
- The BUFx2 pass runs once, at SS and FF, takes along the loads of the same net with less than
  10 ps of hold, and buffers the last gate input with setup room on the path of a late load that
  has none itself (``eco_hold_passes``, ``eco_hold_near``).
- The tie cells are split, one beside each load (``eco_split_ties``).

We judged the repair on copies outside ``make``, each run up to the database before the detailed
route (about two minutes at eight threads). ``make -o build/flow/sau_ingress/12_droute.odb
ingress-final`` ran six times: two stopped on EST-0104 within two minutes, we stopped one in its
detailed route and one at its start (to amend comments in the committed files), and two ran to
the end.

Reset paths on estimates
~~~~~~~~~~~~~~~~~~~~~~~~

On the global route the reset's paths read much as in sign-off. The credit flops of banks 1 and
3 see their clock 25 ps before the reference register at SS (260.0 against 284.7 ps) and 35 ps
after it at FF (179.1 against 143.7 ps), so a faster reset path gains setup at SS and loses hold
at FF on the same flops. The east branch ran through ``input281``, ``place3233`` and a second
row of five buffers within 15 um of it (``place3231``, ``place3232``, ``rebuffer3419``,
``rebuffer3424``, ``rebuffer3969``), each 23 ps at SS. Figures in ps on the reset's 24 flops
after ``repair_timing -setup``:

=============================================== ============ ============== ================
reset tree                                      worst setup  endpoints < 0  its hold at FF
=============================================== ============ ============== ================
buffers that feed only buffers removed          -11.9        9              +7.5
and every buffer below the first row            -6.5         4              +8.5
and the second round of the repair              -1.7         2              +3.6
=============================================== ============ ============== ================

After the repair the tree holds the port buffer and six buffers, five of them on the port buffer's
net. The reset's hold dropped below zero on ``rsp_valid``, ``rst_n_q`` and bank 2's ``credit_in``
and ``upd_valid`` (down to -4.7 ps at SS) once the branches were flat, and the blanket protection
of the first version (every net from the port to the flops) kept the hold repair from them. The
protection now covers only the buffer tree, and a gate's net into one flop is buffered when that
flop has the room.

What the tools did
~~~~~~~~~~~~~~~~~~

- Clearing every net's guides by hand before the global route left the estimate unusable, and a
  master swapped through the database after the estimate stopped the next repair command::

      [ERROR EST-0104] inconsistent parasitics state

  The stage keeps the guides (the global route replaces them) and swaps the output registers'
  Vt before the estimate.
- ``repair_timing -hold`` made no change. It found 529 endpoints and ended at the one it started
  on (``u_counters.valid_in``, -14.8 ps at SS, RSZ-0064). The BUFx2 pass did
  the hold repair: 260 nets in the first round and 5 in the second.
- In the run that we stopped in its detailed route the BUFx2 pass ran three times. The later
  passes time the new nets without wires, saw the buffered skid inputs still short and put a
  second BUFx2 behind the first, so ``in_data[101]`` reached its entry through ``input25``,
  ``eco_hold_257`` and ``eco_hold_266`` (33.3, 23.5 and 17.2 ps at SS) and missed setup by 15.4 ps
  on the estimate. We stopped that run in its detailed route. The pass now runs once.
- With one pass, the unbuffered entry of ``in_data[60]``, whose port buffer drives both skid
  entries, read -8.0 ps at FF on the last global route. We let the pass take along the loads of
  the same net with under 10 ps of hold, which changed nothing on that copy, and the second
  round's pass mended that load.
- A second round whose incremental route took every net changed since the start, including
  the first round's, stopped with GRT-0116 (congestion). The second round now reroutes only
  what it changed itself.
- In the first ``make`` run to the end (commit ``99ec312``) the whole block routed clean (13,307
  to 0 violations in eight passes, 58 minutes) and its final stage read setup +1.7 ps and hold
  -8.5 ps at SS and -4.9 ps at FF on extracted parasitics, but the TIELO cell that drives the port
  buffers of the constant outputs (25 loads from x = 34 to 149 um) was routed anew into a net with
  355.7 ps of slew at 19 of those buffers at SS, against 320. The global route had already read
  458 ps there, and the repair left the net as it was. The next run splits the tie cells first.

Results
~~~~~~~

The second run to the end (commit ``f111401``) took 62 minutes, 57 of them in the detailed route
at eight threads. The stage changed 1.46% of the cells: 292 added (among them 265 BUFx2 of the
pass and 24 tie cells), 15 resized, 6 turned to another Vt and 12 removed (9 of them the reset's
buffers). The global routes ended without overflow (the stage fails on GRT-0116). The router
counted 13,566, 2,705, 2,281, 65, 2, 2 and 0 violations in seven passes, against 13,990 to 0 in
six when the routing stage first routed this placement. Figures in ps, setup at SS, hold at SS and
FF, worst and total, from the stage reports:

=============================================== ================ ============== ================
point in the stage                              setup SS         hold SS        hold FF
=============================================== ================ ============== ================
routed database, extracted (before)             -25.4 / -380     -11.7 / -323   -9.8 / -1,764
global route of the edited layout               -22.3 / -117     -13.9 / -244   -10.0 / -2,005
after the first round                           -2.8 / -6.4      -6.2 / -9.9    -4.6 / -26.7
after the second round                          -1.9 / -3.6      -6.2 / -6.4    -3.9 / -10.1
final stage, extracted                          -0.8 / -0.8      -11.9 / -80.3  -7.8 / -60.1
=============================================== ================ ============== ================

Extraction read setup about 1 ps better than the last estimate and hold 4 to 6 ps worse, on the
same paths. The slew limit and the clock pins hold (47.1 ps at SS).

``signoff run signoff/sau_ingress.toml -j 4 --only timing`` (4 minutes) and ``--only
drc,lvs,routing`` (7 minutes) on this layout read::

    PASS  electrical   13 of 13 items passed, 108 s
    OPEN  slack        23 of 30 items passed, 108 s
          fail setup/func/SS: -0.001 ns (at least 0), scan_in[3] to g_bank[1].u_link.upd_operand[24]$_DFF_P_/SI; 1 of 9614 endpoints miss
          fail hold/func/SS: -0.011947 ns (at least 0), rsp_ready to u_response.rsp_valid$_SDFF_PN0_/D; 14 of 9614 endpoints miss
          fail hold/func/FF: -0.007696 ns (at least 0), in_data[124] to u_skid.g_entry[1].entry_bits[124]$_DFF_P_/D; 16 of 9614 endpoints miss
    PASS  lvs          7 of 7 items passed, 49 s
    PASS  routing      6 of 6 items passed, 138 s
    PASS  drc          3 of 3 items passed, 410 s

=================== ==================================== ==================================
sign-off figure     rebuilt ingress (``ingress-close``)   after the repair stage
=================== ==================================== ==================================
setup, SS           -25.4 ps, 25 endpoints               -1 ps, 1 endpoint (``scan_in[3]``
                                                         in function)
output setup, SS    -4.2 ps (``rsp_valid``)              met
hold, SS / TT / FF  -11.8 / -11.0 / -9.8 ps              -11.9 / -10.5 / -7.7 ps
hold endpoints, FF  500                                  16
electrical, clocks  pass                                 pass
lvs, routing, drc   pass                                 pass
=================== ==================================== ==================================

The 16 hold misses are ``rsp_ready`` into ``rsp_valid``, whose D also takes the reset and so has
no setup room for a buffer at the flop nor on the ``rsp_ready`` branch, ``u_counters.valid_in``,
and skid inputs (``in_data[123]``, ``[124]``, ``[59]``, ``[188]`` and a few more) whose setup
slack at SS lay under the pass's 20 ps on the estimate. The single setup miss is the scan input
timed in function with the link budget, as on the bank.

The LEF that ``ingress-abstract`` wrote is not byte for byte the one before. The pins are the
same, and the twelve obstruction rectangles (one a layer, M1 to M6 and the Vt layers) now start
at x = 0.493 um instead of 0.421 um, because the obstruction covers the bounding box of the
block's shapes and the new route's westmost shape lies 72 nm further east. The new view is
smaller by that strip along the west edge, so the top's wires, routed against the old view,
stay outside it. We did not rerun the top.

``signoff run signoff/sau_ingress.toml -j 4 --record --out build/signoff/sau_ingress`` on this
layout took 73 minutes::

    SIGNOFF OPEN sau_ingress (not signed off): 25 passed; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every check but slack passed, among them electrical, clocks (port skew 42.8 ps at SS, clock pin
slew 32.9 ps at TT), ir (0.20% on VDD, 0.21% on VSS), lvs, routing, drc, bench, equiv and
gatesim. Slack is open with the figures of the timing run above, in both modes, under the
pending row ``sau_ingress:slack``. The run recorded its figures in ``runs/signoff.csv`` (setup
-0.001 ns, hold -0.011947 ns, against -0.025425 and -0.01175 before).

Hold pass after the route
-------------------------

The stage's estimate read the last hold misses 4 to 6 ps better than extraction, so the stage
now ends with a hold pass on the extracted route (``doc/flow.rst``, commit ``a82f116``). We ran
the pass by hand on this layout's ``13_eco.odb`` (``FLOW_ECO_HOLD_PASS=1 FLOW_STAGE=eco_hold``,
two threads, 2 minutes). Its own extraction read the sign-off's figures, and 90 swaps to a slower
Vt left::

    before  slow  setup WNS     -0.8 TNS       -0.8  hold WNS    -11.9 TNS      -80.3
    before  fast  setup WNS     50.3 TNS        0.0  hold WNS     -7.8 TNS      -60.1
    after   slow  setup WNS     -0.8 TNS       -0.8  hold WNS     -4.0 TNS       -6.3
    after   fast  setup WNS     50.3 TNS        0.0  hold WNS     -3.9 TNS      -24.2

Twelve endpoints stay short of hold: ``rsp_valid`` (-4.0 ps at SS), eight skid inputs whose
input buffer is already RVT (down to -3.9 ps at FF), two credit registers and ``valid_in``. The
``rsp_ready`` path into ``rsp_valid`` had 19.1 ps of setup and -11.9 ps of hold at SS, because
``rsp_valid`` is a reset register on the reset's late leaf, and the swaps stop at 3 ps of setup.
A first version of the pass that put in BUFx2 cells before the swaps had 705 router violations
after the first pass of its incremental route and was still in the second after 40 minutes at
four threads, so it was dropped before it finished.

Delay cells with held wires (trial, not kept)
---------------------------------------------

A later trial of the hold pass, on a branch of its own, ran on the rebuilt ingress's
``eco_routed.odb`` at four threads. It chose each cell's Vt by its worst slack over SS, TT and
FF, put 12 BUFx2 SLVT cells on the port side of the short input branches (the skid inputs such as
``in_data[124]``, ``valid_in`` and the ``rsp_ready`` branch into ``rsp_valid``), removed one hold
buffer on ``scan_in[3]`` that its own hold did not need, and routed only the new nets. Every
other net was held for that route as fixed wiring (a special copy of its wires), which took the
route from about 18 minutes a pass over the whole die to about a minute. A second pass then
searched the Vt of the cells round each tight endpoint together. The sign-off's timing checks on
that layout (``--only timing``) passed every slack item:

============ ========== ========== ==========
slack (ps)   SS         TT         FF
============ ========== ========== ==========
setup, func  +1.05      +32.4      +51.1
hold, func   +2.50      +1.68      +1.16
hold, shift  +2.42      +1.53      +1.16
============ ========== ========== ==========

The sign-off's routing and DRC checks then failed on four corner-spacing markers (M2.S.6 and
M3.S.6) between the new wires and held ones, which the router does not check against fixed
wiring. Rerouting the marked nets for up to six rounds moved the markers to other nets, and
routing the new nets against ordinary wires either did not converge or stopped with DRT-1231. The
change was therefore not merged. Its Vt swaps made after the incremental global route started
also had their nets rerouted (43 nets instead of about 33), which was not mended.

Open
----

- Hold at SS and FF on 12 endpoints after the hold pass (above), down to -4.0 ps. The delay-cell
  trial above closes it, but its route breaks corner spacing against the held wires. ``rsp_valid``
  needs its clock off the reset's late leaf, or a delay on ``rsp_ready`` ahead of the gate that
  it shares with the reset, and the skid inputs need a buffer, which means a route.
- Setup of 1 ps on ``scan_in[3]`` into a link register's scan input in function.
- The LEF's obstructions moved by 72 nm (above). Byte for byte equality of the view needs a
  route that keeps the west edge's shapes, or a view that does not follow the route.
- ``repair_timing -hold`` makes no change on the ingress (RSZ-0064 on ``u_counters.valid_in``),
  and the BUFx2 pass does its work.
