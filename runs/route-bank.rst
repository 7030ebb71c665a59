Routing the bank
================

In ``route-first`` the bank's global route did not converge. These runs found the cause and
changed the floorplan. They ran at four threads (the diagnostic global routes and tree trials
at two to eight), on the netlist of commit ``08912c6``.

Cause
-----

A five-pass diagnostic global route of the old placement (``global_route
-congestion_iterations 5 -allow_congestion``) left 1,084 overflowing tracks::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              170413         68158           40.00%             2 /  0 / 337
    M3              217106         98674           45.45%             1 /  2 / 106
    M4              166968         54464           32.62%             3 /  0 / 541
    M5              152909         32355           21.16%             0 /  3 / 100

729 of the 978 overflowing routing cells were horizontal cells over a macro, whose capacity is
zero, and the strip above the row had only 90. The nets through them joined cells in one pin
channel to cells in the next, for example an OR3 at (93.9, 4.5) um and an AND3 at (123.1, 4.5)
um of the read-word select, or tag-stage logic placed in the first data channel. The placer
counts wire length only, so it filled the channels, and every such net must either cross a macro
or climb 30 um to the strip and come back down.

Trials
------

=================================================== ============ ========================
change                                              overflow     notes
=================================================== ============ ========================
none (``route-first`` placement)                    1,084        729 over macros
channels blocked during global placement only       2,415        repair buffers of the
                                                                 write nets landed there
rows cut half a channel wide beside every macro     475          strip full, read nets
                                                                 routed across a macro
rows cut, die sized for the routed area (49.95 um)  0            taken
=================================================== ============ ========================

With the rows cut, the channels carry only wires, and the cells that stood there moved to the
strip above the row, which then overflowed in turn (read data of macros 4 and 6 was routed
down the 2.2 um gap between pairs and across the macro to its pins). The die had been sized from
the scan netlist's area at 52%, but the routed cell area was a fifth larger in ``route-first``.
Sized for the routed area at the same target, the bank is 176 x 49.95 um instead of 176 x
46.71 um, and the strip above the data macros grows from about 11 to 14 um. The diagnostic
route then ended with no overflow, and so did the flow's global route, with its 100 passes.

A trial detailed route of that state (six threads, stopped after the fourth pass) went from
4,473 to 1,430, 1,074 and 113 violations, so the bank routes.

Port paths
----------

After global route, the misses were all port paths: eviction outputs at -34.4 ps at SS (their
registers stood up to 79 um from their pins, where the placer had pulled them toward the tag
stage), ``scan_out[0]`` at -33.3 ps (the end of chain 0 lay 80 um from its pin), and hold on
the update inputs at -33.7 ps at FF. Three changes followed:

- Every port register is moved to its pin after global placement, with the buffers and
  inverters between them, and legalized there. All eviction registers then stand within 5 um
  of their pins.
- The stitch stage moves each scan port on the south edge below the flop at its chain's end.
- ``rst_n`` enters the north edge among the flops that take it straight from the port.

The remaining hold misses on the update inputs come from the clock tree. The branch buffer of
the tree's west half stood at (66, 36) um, where the branch leaves the trunk, 30 to 58 um from
its thirteen leaf buffers, with 24.6 fF of wire. That wire delays the west registers by about
50 ps at both corners, while cells are about twice as fast at FF as at SS, so the update port
registers were 15 ps early against the mean at SS and 45 ps late at FF. Their hold at FF and
setup at SS then leave no common window for hold buffers (setup slack +30.7 ps at SS with two
hold buffers in, hold -26.0 ps at FF).

Three trials on the tree itself, each timed after a five-pass global route on the same placement
(port registers against the mean of all registers, in ps, SS and FF):

======================================================== ============== ==============
tree                                                     port regs SS   port regs FF
======================================================== ============== ==============
as built (buffers every 25 um, leaves of 20 within 30)   -20 / +19      -15 / +20
a buffer at the middle of each far branch's loads        -22 / +38      -14 / +32
buffers every 12 um, leaves of 12 within 15 um           -21 / +15      -13 / +17
clock pin on the north edge beside the ports             -35 / +15      -22 / +18
the builder not obstruction-aware                        -19 / +16      -15 / +12
======================================================== ============== ==============

None opens the window by more than a few ps, so we kept the tree and gave the link ports a hold
budget: every link starts at a port register that holds its data at least 30 ps after the mean
clock arrival, so the bank's link inputs count on 30 ps and its link outputs are held to it
(commit ``cf7516e``). Timed again on the routed layout and parasitics of the run before, hold
went from -16.2 to +6.9 ps at FF.

Final layout
------------

The bank was then built again from synthesis (commit ``cf7516e``, four threads, flow folder of
its own, copied into ``build/flow/sau_bank`` afterwards). Global route ended with no overflow
(M2 28%, M3 35%, M4 28%, M5 5% of the held-back capacity), detailed route left one violation at
a pin of data macro 2 after 64 passes, and the final reports read:

===================== ================ ================ ======================================
corner                setup WNS (ps)   hold WNS (ps)    worst path
===================== ================ ================ ======================================
SS                    -43.9            -11.8            ``scan_in[1]`` to its chain's first flop
FF                    -5.6             -6.3             ``scan_in[0]`` to its chain's first flop
===================== ================ ================ ======================================

Every miss left is a port path: the scan inputs, which the function SDC times into the scan input
of the first flop of each chain although ``scan_en`` deselects it there, and ``rst_n`` into
``port_valid`` (-10.3 ps) and ``upd_credit`` (-5.3 ps). The cell area is 4,344 um2 with the
macros, 51% of the core. The layout picture is ``img/sau_bank_route.png``.

Not done
--------

- An ECO stage on the routed database (repair on extracted parasitics, then an incremental route)
  was tried and dropped: after ``global_route -start_incremental`` and ``-end_incremental`` in a
  new session, the detailed router reported broken connectivity on 2,161 nets that the repair had
  not touched.
- Sign-off of the earlier routed bank (the layout before the hold budget) found the static IR
  drop at 1.77% on VDD and 0.95% on VSS, at the tag macros, against the partition's 0.6%. The
  bank's M5 straps at a 5.4 um pitch cross each 6 um tag macro's M4 supply pins only once or
  twice. Its drc, lvs, equivalence, rtl, placement, grid, crossings and structure checks passed.
