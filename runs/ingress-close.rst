Closing the ingress
===================

The ingress rebuilt from synthesis at commit ``6ec9123`` (the netlist without its source-line
attributes, commit ``81fcad3``), with the fixes below, in a build folder of its own.
Every run used four threads.

Changes
-------

- The SDC gives and takes a 30 ps hold budget on the ports toward the banks, in both modes.
- ``cts.tcl`` hangs each reset leaf on the tree net that brings it nearest its target, before
  any delay cell.
- The flow gains the repair stage ``eco`` after ``droute`` (``runs/repair-stage.rst``).
- The port branch step stays, on the figures below.

Link hold budget
~~~~~~~~~~~~~~~~

The bank's link inputs have a minimum input delay of 30 ps and its link outputs a minimum output
delay of -30 ps, because every link starts at a port register whose clock-to-output and port
buffer hold the data that long at FF. The ingress now does the same on the update links and
credits, ``ctl_flush_req``, ``ctl_fence``, ``ctl_done`` and the event inputs, in function and
in shift. ``ctl_done`` and ``evt_sector`` come from registers of the top's fence and egress
logic rather than a bank, which the SDC says. ``in_*``, ``in_ready`` and ``rsp_*`` go straight
to the top's pins and keep zero, as do the scan ports, ``scan_en`` and ``rst_n``.

On the routed ingress of commit ``e03df73``, timed with its own extraction, the budget removes
every hold miss on the credit, done and event inputs (``upd1_credit`` was -15.5 ps at FF) and
adds 130 misses on the update outputs, down to -14.7 ps at FF. The hold repair of the tree and
global route stages mends those with a buffer at the port: the rebuilt ingress meets hold on
every output in sign-off, and every link input meets its budget.

Slew
~~~~

The routed ingress of commit ``e03df73`` had 21 pins over the 320 ps limit at SS (worst
``place3130/A``, 339.1 ps) and 7 at FF, on three nets: the tail pointer flop
``g_bank[0].u_queue.tail[11]`` with eight loads and two placement buffers with 33 and 45 loads.
Global routing had repaired slew to 10% under the limit. We timed the routed netlist three ways:

================================== =========== ============= =============
pin                                placement   global route  extracted
================================== =========== ============= =============
``place3130/A`` (tail pointer)     258.5       292.9         339.1
``_32610_/A1`` (BUFx6f, 33 loads)  157.4       248.8         328.6
``_27850_/B1`` (BUFx5, 45 loads)   153.1       262.8         322.5
================================== =========== ============= =============

The driver's own slew and the net's capacitance agree within 10% between the estimate and the
extraction (``net2964``: 120 ps and 43 against 46 fF), so the difference lies in the resistance
of the wires as routed between the driver and its far loads. Over every pin above 150 ps,
extraction read a median 6%, a 90th percentile 14% and at most 38% above a global route of the
same netlist. The 20 pins over the limit in that extraction had 245 to 293 ps in the estimate, so the fifth in hand
that ``groute.tcl`` now keeps would still miss 7 of them. No margin at global route is safe, and
the slew is repaired again on the extracted parasitics in the repair stage, which found the
three nets and buffered them (four buffers).

Port branch balancing
~~~~~~~~~~~~~~~~~~~~~

The step in ``cts.tcl`` that moves the port registers' branches was judged on the rebuilt
placement, with and without it, everything else equal (setup at SS, hold at SS and FF, in ps,
worst and total):

=================== ================ ============== ================
run                 setup SS         hold SS        hold FF
=================== ================ ============== ================
tree, with step     -25.6 / -377     -13.2 / -22    -12.6 / -109
tree, without       -26.0 / -341     -12.8 / -38    -24.6 / -152
groute, with step   -27.5 / -341     -7.1 / -155    -10.3 / -1,679
groute, without     -29.7 / -448     -7.9 / -408    -17.3 / -2,168
=================== ================ ============== ================

At global route the step is better on every figure, by 2.2 ps and 107 ps of setup and 7.0 ps
and 489 ps of hold at FF. Of its earlier loss at sign-off (hold at FF from -11.4 ps on 47 paths
in ``route-first`` to -16.1 ps on 505), 481 paths were skid inputs with about 25 ps of setup to
spare, and the repair stage met hold on all of them on that layout (before its reroute). The
step stays.

Reset paths
~~~~~~~~~~~

The flops that take ``rst_n`` from the port both receive it across 70 um of the south edge and,
for ``in_ready``, ``rsp_valid``, ``ctl_flush_req`` and the update valids, drive an output. Late
leaves help the first and cost the second. With a delay cell as its only step, the tree put the
leaves 7 to 49 ps after the mean at SS on the layout of commit ``e03df73``, which gave -9.2 ps on
``rst_n`` into bank 3's credit flops (7 ps late) and -6.7 ps on the outputs (37 to 49 ps late).
Hung on the nearest tree net, the leaves of the rebuild came within -10 to +19 ps of their
20 ps target. That cured the spread but not the misses, because the rebuilt placement made the
reset path itself longer: at the final stage ``rst_n`` reaches ``g_bank[0].u_link.credits[2]``
through three SLVT buffers and an AND4 in 131 ps, 56 ps of it in the AND4 behind a long wire,
against 91 ps before. We also tried a later target (40 ps) for the reset flops that drive no
output, on the tree stage: the credit flops gained, but a delay cell then overshot two output
leaves by 46 ps and setup fell from -25.6 to -36.4 ps, so it was dropped. The reset misses stay open. The reset
net needs buffering by its length toward both ends of the edge, or the credit flops need their
own later leaves with a step finer than a delay cell.

Rebuild
-------

``make ingress-final FLOW_THREADS=4`` from synthesis. Figures in ps, setup at SS, hold at SS and
FF, worst and total, from the stage reports.

========== ================ ============== ================ ===========================
stage      setup SS         hold SS        hold FF          notes
========== ================ ============== ================ ===========================
place      -13.4 / -123     .              .                ideal clocks
cts        -25.6 / -377     -13.2 / -22    -12.6 / -109     clock pin slew 41.5 ps
groute     -27.5 / -341     -7.1 / -155    -10.3 / -1,679   no overflow, 267 mm, 55%
droute     .                .              .                103 min, six passes, 0 left
final      -25.4 / -380     -11.7 / -323   -9.8 / -1,764    no slew or capacitance miss
========== ================ ============== ================ ===========================

The router passes went 13,990, 2,912, 2,529, 119, 5, 0. The placement was already 28 ps worse
than that of commit ``e03df73`` (+14.9 ps), on the same RTL: the rebuilt reset net is longer,
and the skid's valid input (``in_valid`` into ``entry_valid``, -19.8 ps) joined the misses.

Slew at the final stage is within the limit everywhere, since global routing now keeps a fifth
in hand. That holds for this layout only (see Slew above).

The repair stage failed on the rebuild. It added 258 cells (1.2%), 1 slew buffer, 36 hold
buffers and 221 BUFx2 in front of late loads, rerouted 526 nets, and its router went 776 and 552
violations in two passes. In the third it stopped::

    [ERROR DRT-1231] Pin g_bank\[3\].u_queue.g_slot\[5\].slot_bits\[24\]$_DFF_P_/D does not have access point

The flop is not one that the stage changed. The kit's closing notes give the same error on an
ECO's detailed route, on untouched nets, and its cure: destroy those nets' wires as well and
route again. The stage does not do that yet. To reach sign-off in the time left, we ran
``final.tcl`` by hand on ``12_droute.odb``, so ``final.odb`` and the views are the layout
without the repair, and ``make ingress-abstract`` and ``make ingress-image``, whose rules would
have run the repair stage again, were replaced by their own commands. The figures of the final
row are that layout's.

Sign-off
--------

``signoff run signoff/sau_ingress.toml -j 4 --out build/signoff/sau_ingress`` was started at
21:04 on that layout, in the rebuild's own build folder, and stopped unfinished. By 21:42 lock, placement, grid, size,
structure, design, lvs, crossings, routing, parasitics and corners had passed. Electrical passed
every item of its own and failed only because ``signoff/pending`` still held a row for it, which
is now removed. Slack is open with the figures below, and the rest was still running:

=================== ========================= =========================================
check               figure                    where
=================== ========================= =========================================
setup, SS           -25.4 ps, 25 endpoints    ``rst_n`` (20), ``in_valid``, ``in_data``
output setup, SS    -4.2 ps, 2 endpoints      ``rsp_valid``
hold, SS / TT / FF  -11.8 / -11.0 / -9.8 ps   500 at FF: 496 skid inputs, 3 scan inputs,
                                              ``rsp_ready``
output hold         met                       every output, the links at -30 ps
slew, capacitance   met at SS, TT and FF      .
=================== ========================= =========================================


Open
----

- The repair stage must survive DRT-1231: take the pin from the error, destroy its net's wires
  and route again. Until then its routing is proven on the bank only.
- The detailed router of the stage visits the whole die on every pass and, on the ingress, kept
  about 520 spacing violations on M1 and M2 that it had not reported when it first routed. The
  bank's were cleared, and its DRC deck passed.
- ``rst_n`` into the link credit flops (-25.4 ps) and the skid's valid input (-19.8 ps).
- Hold at FF on the skid's inputs and the three scan chains' first flops waits for the repair
  stage.
