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

=================== ================================== ==================================
sign-off figure     rebuilt ingress (``ingress-close``) after the repair stage
=================== ================================== ==================================
setup, SS           -25.4 ps, 25 endpoints             -41.2 ps, 26 endpoints (23 from
                                                       ``rst_n``, 3 skid inputs to -7.2)
output setup, SS    -4.2 ps (``rsp_valid``)            +2.4 ps
hold, SS / TT / FF  -11.8 / -11.0 / -9.8 ps            -6.0 / -7.9 / -4.9 ps
hold endpoints, FF  500                                5
hold, shift SS      -11.6 ps                           -8.3 ps (``rsp_ready``)
parasitics, corners pass                               pass
electrical, clocks  pass                               pass
sdc                 fail (link inputs, declared later) pass
=================== ================================== ==================================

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

Open
----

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
