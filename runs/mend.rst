Mending the bank's clock root and the ECO revision's route
==========================================================

The runs that closed the bank's last short and the ECO revision's route. Thread counts as
pinned in the flow (bank 4, top and ECO 8). Figures at SS are setup, at FF hold, unless said.

The bank's clock root at data macro 2's pin edge
------------------------------------------------

Every route of the bank's repair stage left the clock root ``clknet_0_s8_clk`` with a VIA45 at
(86.41, 32.65) um in data macro 2's pin strip, whose M4 reached 9 nm into the macro's
obstruction. Its root buffer sits at (84.2, 38.6) um in the strip of clock buffers above the
macro row, between its loads at x = 59.9 and 108.5 um, and its wire ran along y = 35.15 um, down
the macro's east edge into the strip and back up over the channel. The repair stage's router
flagged it (``eco_drc.rpt``: a short with ``g_data[2].u_data_ram.u_macro``), but could not mend it
inside its guides.

Two trials on the signed-off bank database, each in a scratch session of its own:

=============================================== =============================================
trial                                           result
=============================================== =============================================
M4 blockage over x 86.15 to 86.65, y 31.0 to    the incremental global route gave the same
34.4 um, the net's wires destroyed, an          gcells down the macro's edge; 45 router
incremental global route, five passes           markers left, new shorts of the clock root
                                                with ``read_data[35]`` and ``read_clk``
the net's wires and guides destroyed, one guide the clock root has no marker; 20 router
on M1 to M5 over x 59.28 to 109.44, y 34.77 to  markers left; ``signoff run --only routing``
41.04 um, five passes                           on it: 3 shorts between neighbouring nets
                                                that the router had moved, and spacing faults
=============================================== =============================================

The second trial became the bank's ``mend`` stage (``flow/sau_bank/mend.tcl``), with the guide
from one routing cell above the register files' row to three above the net's highest pin, across
its pins (59.85 to 108.87 um), and up to 15 passes. The router's count after each pass:
103, 76, 75, 31, 27, 27, 0 (57 minutes at four threads). The bank's sign-off on it (without
``--record``, stopped once its results below were in) passed ``routing`` with no fault, and
failed ``slack`` on hold at FF: -2.9 ps, ``s7_way[0]`` to ``s8_way[0]``, 7 of 5,192 endpoints
(-10.5 ps in all). The new wire clocks the s8 leaves later (``clkbuf_1_0_0_s8_clk`` 34.0 ps at
FF), 45 ps after the s7 leaf.

The ``hold`` stage (``flow/sau_bank/hold.tcl``) then swaps Vt on the mended route: 13 cells in
its first round and 1 in its second, hold +2.9 ps at FF and setup +5.9 ps at SS on the flow's
extraction. No wire moves.

The bank's sign-off (``signoff run signoff/sau_bank.toml -j 5 --record``)::

    SIGNOFF PASS sau_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    slack    hold/func/FF pass 0.00292 ns, s7_operand[0]$_DFF_P_/QN to s8_operand[0]$_DFF_P_/D
    slack    output_setup/func/SS pass 0.005895 ns, u_evict.evict_mask[1]$_DFF_P_/QN to evict_mask[1]
    routing  shorts pass 0 shorts
    ir       drop/VDD pass 0.32057 %, drop/VSS pass 0.46386 %
    power    total pass 37.71 mW on the run test=workload, mode func, corner TT

The bank's views were written again from this database (``make bank-abstract``).

The ECO revision's route
------------------------

The ECO revision rebuilt on the present base ended its route stage with 70 router markers, and
its sign-off (run record *ECO revision of the top*, section *On the rebuilt base*) failed on 5
shorts and 13 M7 spacing faults of writeback wires against the supply straps over the ingress,
26 writeback outputs short of setup by up to 39.9 ps, and 29 pins over the slew limit. The
``mend`` stage (``eco/sau_top_mend.tcl``) works on that route. Its runs, each from the route
stage's ``3_route.odb``:

1. Repairs on the extraction: 29 repeaters at the middle of the detoured nets' routed paths,
   ``repair_design`` 52 buffers and 12 resized, setup 41 endpoints to +10.2 ps (80 resized, 62
   of them Vt swaps), 18 hold buffers; 547 nets routed again, 33 of them at the route's markers.
   Router: 7,250, 359, 207, 41, 30, 26, 26; after ripping the 26 nets at the markers, 47 left.
   The same writeback nets stayed on the straps or on one track together over the whole
   ingress (``wb_data[507]`` and ``wb_data[509]`` from y = 134 to 177 um). Their guides were one
   routing cell wide (for ``wb_data[6]``, M7 x 3.42 to 3.99 um, beside a strap at 3.56 to
   4.10 um), and over the ingress M6 is the ingress's and M7 holds the straps, so no wire can
   change track there.
2. The same, with each net at the markers given its M5 to M7 guides widened by 2 um: router
   8,493, 403, 243, 58, 0. The final stage read setup -74.4 ps at SS on ``wb_mask[10]``. A
   sign-off of that layout (``--only routing,lvs,drc,slack,electrical``, copied to a scratch
   folder; drc stopped unfinished) passed ``routing`` and ``lvs`` and read output setup
   -78.9 ps on 9 of 624 outputs and 11 pins over the slew limit (worst 671 ps). Two causes:
   seven writeback port nets of resized port buffers went round the ingress on the incremental
   global route (``wb_mask[10]`` 59 um on the route stage, 179 um after; ``wb_data[416]`` 58 to
   158 um), since on the partitions' own views the global router gives five of nine M7 tracks
   over the ingress; and a repeater at the middle of a detoured route stands at the detour's far
   end (``mend_repeater_69996`` at (42.7, 124.5) um for loads at (181, 168) um, 299 um of new
   wire, 671 ps).
3. The incremental global route on the route views, and each repeater half way along the
   shortest path from driver to load (commit ``c9a1c6b``): 29 repeaters, ``repair_design`` 48
   buffers and 12 resized, setup 41 endpoints to +10.2 ps (80 resized), 18 hold buffers; 95
   cells added, 64 resized, 564 nets routed again. Router: 5,814, 400, 206, 52, 10, 10, 2; the
   one net at the markers, ``evict_mask[7]``, then lost its wires and got widened guides, and
   the second piece went 33, 7, 5, 4, 4, 4 and left four shorts of ``evict_mask[7]`` on M6
   with VSS and with the ingress's obstruction at (169.2 to 171.6, 140.5) um: its widened M6
   guide lay over the ingress. The stage stopped with FLW-0081 (a net left unrouted) and wrote no
   database, 1 hour 27 minutes after it started.

The widened guides now stop at the partitions' edges on M5 and M6 (``8bf6231``). That version
has not run: a fourth run with the final stage and the sign-off takes about two hours and a
quarter, beyond this session's landing. The ECO revision's layout in the build folder is the
second run's, and no sign-off of the ECO revision was recorded.

The top on the mended bank
--------------------------

The top's sign-off on the mended bank's views first failed ``drc`` and ``lvs`` with "sau_bank is
not drawn as in its library": its GDS held the bank's GDS of before the mend. Its final stage ran
again (``make -o build/flow/sau_top/14_eco.odb build/flow/sau_top/15_final.odb``; the repair
stage stays as built on the bank's earlier views, whose Liberty differs only by the clock root's
wire). The sign-off of that layout (``-j 6 --record``, ``--out build/signoff/sau_top``, 37
minutes) passed 28 checks, ``drc``, ``lvs``, ``electrical`` and ``slack`` among them, and failed
``levels`` only on the pending row that the bank's earlier OPEN had left::

    slack    setup +0.074585 ns, hold +0.030666 ns SS, +0.016933 ns TT, +0.010043 ns FF
    ir       drop/VDD pass 1.8131 %, drop/VSS pass 1.7167 %
    power    total pass 161 mW on the run test=workload, mode func, corner TT
    levels   fail pending/*: nothing fails under the pending row sau_top:levels: remove the row

That run's record was dropped, the row removed, and the top signed off again
(``-j 13 --record``, ``--out build/signoff/sau_top2``): ``SIGNOFF PASS sau_top: 29 passed``.

The project's own checks on these folders (``make signoff-flat_timing signoff-flat_skew
signoff-scan_shift_sim signoff-xcheck_reset signoff-check_targets``, the flat checks reading
``build/signoff/sau_top``):

=================== ==========================================================================
check               result
=================== ==========================================================================
flat timing         PASS: setup +26.0 ps at SS, hold +2.0 ps at FF (bank 0's
                    ``u_input.port_entry[9]``), no pin over the slew limit, both modes
flat skew           FAIL: 159.4 ps at SS, 118.1 ps at TT, 100.0 ps at FF; bank 0's registers
                    at a mean of 612.8 ps at SS against the top's 540.2 ps, the ingress's from
                    481.4 to 591.5 ps
scan shift          PASS: 16 chains of sau_top, 1,465 shift cycles
four-state reset    PASS: 100 cycles checked, 0 unknown
check_targets       PASS: SLVT 14.5% of 89,521 cells, IR sum 2.13% VDD and 2.18% VSS, the ECO
                    disturbance 12.7% from the ECO revision's last sign-off report
=================== ==========================================================================

The hand-off's base package was built again (``make -o build/flow/sau_top/15_final.odb -o
build/flow/sau_top/14_eco.odb handoff-base``) and ``make handoff-check`` loaded all 12 SDCs of
both packages outside the checkout, 0 failed (base top function SDC +74.6 ps, bank +5.9 ps at
SS). The ECO package was not rebuilt.
