Closing the routed bank by ECO
==============================

The rebuilt bank of commit ``8850a86`` (record *Closing the bank's sign-off items*) ended its
full sign-off run with two misses, and the top is being routed against its views. We closed both
on the bank's routed database (``13_droute.odb`` of that commit) without new placement or
routing. Pins, outline and the LEF view stay as they were. Every fix is made by the bank's own
``eco`` stage, ``flow/sau_bank/eco.tcl``, and every run used four threads.

The misses
----------

The sign-off run of ``8850a86``::

    fail setup/func/SS: -0.005405 ns (at least 0), rst_n to evt_conflict$_SDFF_PN0_/D; 1 of 5163 endpoints miss
    fail output_setup/func/SS: -0.00059 ns (at least 0), u_evict.evict_mask[4]$_DFF_P_/QN to evict_mask[4]; 2 of 568 endpoints miss
    pass drop/VDD: 0.49086 % (at most 0.6), 3.44 mV at macro_clkbuf_2 (62.964, 35.37)
    fail drop/VSS: 0.61614 % (at most 0.6), 4.31 mV at macro_clkbuf_2 (62.964, 35.64)

The shared repair stage on this bank
-------------------------------------

We first ran ``flow/scripts/eco.tcl`` unchanged on a copy of the routed bank. Its repair put in
4 slew buffers, swapped 2 cells to SLVT and left setup where it was::

    [WARNING RSZ-0075] makeBufferedNet failed for driver input3/Y
    [WARNING RSZ-0062] Unable to repair all setup violations.
    evt_conflict$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1333.2 1339.6   -6.3 (VIOLATED)

The path from ``rst_n`` is SLVT already (the port buffer and an AND4x2), so sizing had nothing
left. Its router then stopped at 20% of the first pass, on a flop that the repair had not touched::

    [ERROR DRT-1231] Pin u_input.g_entry\[2\].stored\[16\]$_DFF_P_/SE does not have access point

So ``make bank-final`` cannot pass through the shared stage on this layout, and its repair does
not reach the misses. The bank now brings its own ``eco`` stage, which the flow takes in place of
the shared one for this level.

Supply drop
-----------

The drop at ``macro_clkbuf_2`` is its own current. It is a BUFx16f that drives the four clock
pins of the first data pair and draws 49.0 uW in the sign-off's power run, where the repair
buffers around it draw 1.7 to 2.1 uW. It stands in the first row above the macro row, 2.7 um from
the VSS straps on both sides, and its current reaches them only through the 18 nm M1 and M2
rails and the via stacks at the straps. ``macro_clkbuf_5`` draws as much, 2.4 um from a strap,
and read 3.75 mV.

We solved the grid with ``analyze_power_grid`` on the final database, with the sign-off's layer
and via resistances, its M5 supply pins as sources and its instance power matched by name
(macros with the specification's estimate added, 76.9 mW in all). The unchanged layout gave the
sign-off's figures exactly. The cells were then moved in a copy, without routing:

================================================= =========== ===========
layout                                            VDD         VSS
================================================= =========== ===========
as routed                                         0.49%       0.62%
``macro_clkbuf_2`` and ``macro_clkbuf_5`` moved   0.42%       0.53%
``macro_clkbuf_2`` moved                          0.49%       0.54%
the ECO's final database                          0.49%       0.54%
================================================= =========== ===========

Each buffer trades places with a cell of the same width in its row that spans a VDD and a VSS
strap: ``load_slew3057`` (a signal buffer of 3.1 uW, 2.9 um east) for ``macro_clkbuf_2``, and a
DECAPx10 fill cell for ``macro_clkbuf_5``. In a first trial of the stage, which moved both, the
incremental global route dropped the non-default rule of ``clk_regs``, the trunk of the register
tree that feeds ``macro_clkbuf_5``::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_regs

Moving ``macro_clkbuf_5`` gained 0.01 points on VSS and 0.07 on VDD, so a buffer on a net with a
non-default rule now stays, and only ``macro_clkbuf_2`` moves. The worst spot is then
``macro_clkbuf_5`` at 3.75 mV. Local supply shapes were not tried, since the swap needs no
new metal.

Setup
-----

``rst_n`` enters at the north edge, and its port buffer drives eight loads. The AND4 of the
event's reset stood 30 um from ``evt_conflict``, so its one load hung on a long wire (6.0 fF,
46 ps of slew, 46 ps of delay at SS), and the flop sits on a leaf 35 ps earlier than the
reference register. The eviction outputs start at SDFHx1 flops on a leaf 15 ps late, and
clock-to-output of the LVT flop is most of their path.

The stage swaps each port register of a path with less than 5 ps of setup slack at SS for its
SLVT twin, which keeps the footprint and the wires, and undoes a swap that leaves under 2 ps of
hold at FF on a path into or out of the register. Nine registers changed. On the stage's own
extraction ``evt_conflict`` went from -6.3 to +0.2 ps and the eviction outputs to +17 to +19 ps.
Then a gate of one load that drives a register still short, over more than 10 um, moves into the
nearest fill beside that register when its other inputs keep 50 ps of slack. That moved the AND4
(``_16976_``, other inputs at 228 ps and more) to (44.23, 48.33) um, next to its flop.

The stage
---------

1. In a session of its own: read the routed database, extract it, write the SPEF.
2. Read both corners and the SPEF, then the functional SDC, and start the incremental global
   route.
3. Move each macro clock buffer that lies more than 1.35 um from a VSS strap onto a strap pair,
   by trading places with a cell of the same width within 8 um.
4. Swap port registers to SLVT, and move single-load gates next to their registers, as above.
   Fill cells are taken out where a gate lands, and its old place and the rest of the run are
   filled with the Vt of the cell on their left.
5. Destroy the wires and guides of every net of a moved cell, end the incremental global route,
   and give guides over their pins to nets that it left without any.
6. Route in detail for at most ten passes. When the router stops with DRT-1231, destroy the wires
   of that pin's net and start it again, up to three times.

Runs
----

=================================================== ========= =========================================
run                                                 time      result
=================================================== ========= =========================================
shared ``eco.tcl`` on a copy of ``13_droute.odb``   4 min     DRT-1231 at 20% of the first pass
``make -o .../13_droute.odb bank-final``            24 min    3 cells moved, 9 to SLVT, 2 fill added, 9
                                                              nets rerouted. One restart (DRT-1231 on
                                                              the same SE pin, ``net2539`` routed
                                                              again). Router 391, 119, 98, 6, 0
``make -o .../15_final.odb bank-abstract``          34 s      ``sau_bank.lef`` byte-identical
``signoff run signoff/sau_bank.toml -j 4 --record`` 69 min    SIGNOFF PASS, 27 checks passing
=================================================== ========= =========================================

The router's five passes took 17.6 minutes. The Liberty views changed by about 0.3 ps in their
arcs (clock insertion and the port arcs of the swapped registers).

Results
-------

The sign-off run (output in ``build/signoff/sau_bank``) passed every check that applies, with
``--record``, so ``runs/signoff.csv`` now holds this layout's figures::

    pass drop/VDD: 0.489 % (at most 0.6), 3.42 mV at macro_clkbuf_5 (149.634, 35.37)
    pass drop/VSS: 0.53629 % (at most 0.6), 3.75 mV at macro_clkbuf_5 (149.634, 35.64)
    pass setup/func/SS: 0.002363 ns (at least 0), rst_n to evt_capacity$_SDFF_PN0_/D
    pass hold/func/FF: 0.004409 ns (at least 0), s11_way[0]$_DFF_P_/QN to g_data[0].u_data_ram.u_macro/waddr_in[5]
    SIGNOFF PASS sau_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Flow figures are the stage reports on OpenRCX parasitics (the ``eco`` stage's extraction before,
``final`` after). Sign-off figures are from the run of commit ``8850a86`` and from ours.

=================================== ======================= =======================
figure                              ``8850a86``             ECO
=================================== ======================= =======================
setup at SS, flow                   -6.3 ps                 +2.7 ps
hold at SS and FF, flow             +28.1 ps, +8.5 ps       +22.0 ps, +4.4 ps
router violations                   0                       0
cell area, utilization              4,341 um2, 51%          4,341 um2, 51%
worst macro clock pin slew at SS    87.3 ps                 105.5 ps (data macro 0)
sign-off setup at SS, function      -5.4 ps                 +2.4 ps (``rst_n`` to ``evt_capacity``)
sign-off output setup at SS         -0.6 ps                 +7.3 ps (``evict_mask[8]``)
sign-off hold, worst                +8.5 ps at FF           +4.4 ps at FF, both modes
sign-off IR drop, VDD and VSS       0.49%, 0.62%            0.489%, 0.536% (``macro_clkbuf_5``)
sign-off wire length                124,109 um              124,206 um
sign-off verdict                    SIGNOFF FAIL            SIGNOFF PASS
=================================== ======================= =======================

Hold at FF lost 4.1 ps on the paths into data macro 0 (``s11_way[0]`` to ``waddr_in[5]``),
because its clock buffer now stands 2.9 um further from its pins, and the slew at its clock pins
rose with the longer wire. The worst setup path is now ``rst_n`` into ``evt_capacity``, which
lost 2.5 ps to the longer wire of the port buffer's net that now also reaches the moved AND4.

Not done
--------

- The bank's ``eco`` stage replaces the shared one, so the shared stage's design-rule and hold
  repair does not run on the bank, and its stamp lists only the bank's script. A change to
  ``flow/scripts/eco.tcl`` therefore does not rerun the bank's stage.
- ``macro_clkbuf_5`` keeps 3.75 mV (0.54%) on VSS, between straps 5.4 um apart.
- The router's restart after DRT-1231 is the kit's cure, run in the same session. It has been
  seen once, on this layout.
- Setup at SS keeps 2.4 ps and hold at FF 4.4 ps at sign-off, so little is left for the top's
  flat timing, where by the sign-off's notes on closing hold inside a block read 4 to 6 ps
  worse than alone.
- The top is being routed on the views written before this ECO. The new views differ by about
  0.3 ps in their arcs, and the LEF is unchanged.
- The picture was drawn with the ``layout.png`` target alone, since ``bank-image`` also redraws
  the placement picture, whose chain of stamps here reaches back to synthesis.
