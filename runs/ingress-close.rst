Closing the ingress
===================

The ingress rebuilt from synthesis at commit ``81fcad3`` and later (the netlist without its
source-line attributes), with the fixes below, in ``/var/cache/sau-build/h-ingress2``. Every run
used four threads.

Changes
-------

========================================= ==================================================
change                                    reason
========================================= ==================================================
30 ps hold budget on the ports toward     the banks' link ports already count on it; the
the banks, both modes (SDC)               ingress now gives and takes the same
reset leaves hung on the tree net nearest a delay cell moved a reset leaf by 30 to 50 ps
their target (``cts.tcl``)                
repair stage ``eco`` after ``droute``     slew, hold and setup on extracted parasitics
port branch step kept                     figures below
========================================= ==================================================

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
adds 130 misses on the update outputs, down to -14.7 ps at FF, which the repair stage mends
with a buffer at the port.

Slew
~~~~

The routed ingress of commit ``e03df73`` had 21 pins over the 320 ps limit at SS (worst
``place3130/A``, 339.1 ps) and 7 at FF, on three nets: the tail pointer flop
``g_bank[0].u_queue.tail[11]`` with eight loads and two placement buffers with 33 and 45 loads.
Global routing had repaired slew to 10% under the limit. We timed the routed netlist three ways:

================================ =========== ============= =============
pin                              placement   global route  extracted
================================ =========== ============= =============
``place3130/A`` (tail pointer)   258.5       292.9         339.1
``_32610_/A1`` (BUFx6f, 33 loads) 157.4      248.8         328.6
``_27850_/B1`` (BUFx5, 45 loads) 153.1       262.8         322.5
================================ =========== ============= =============

The driver's own slew and the net's capacitance agree within 10% between the estimate and the
extraction (``net2964``: 120 ps and 43 against 46 fF), so the difference lies in the resistance
of the wires as routed between the driver and its far loads. Over every pin above 150 ps,
extraction read a median 6%, a 90th percentile 14% and at most 38% above a global route of the
same netlist. The 20 pins over the limit had 245 to 293 ps in that estimate, so the fifth in hand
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
spare, which the repair stage now mends. The step stays.
