A repair stage on the routed partitions
=======================================

The partitions gain a stage ``eco`` between ``droute`` and ``final`` (``flow/scripts/eco.tcl``).
It repairs slew, capacitance, setup and hold at SS and FF on the extracted parasitics of the
routed layout, legalizes only the cells that it added or resized, and reroutes only the nets
whose pins changed. We ran it outside ``make`` on copies of two routed databases, four threads a
run: the ingress of commit ``e03df73`` (``12_droute.odb``) and the routed bank
(``13_droute.odb``).

Why the first attempt broke untouched nets
------------------------------------------

The first attempt, on the bank, read the routed database in a new session, extracted it there,
repaired, and called ``global_route -start_incremental`` and ``-end_incremental`` around the
legalizer before ``detailed_route``. The router then read 123,067 guides, assigned tracks to
55,959 vertical wires, counted 183,375 violations part way through its first pass, and ended
with broken connectivity on 2,161 nets::

    Error: checkConnectivity break, net net65
    Objs not visited:
    frPathSeg: begin (27513 47709 ) end ( 27657 47709 ) layerNum 6

We repeated the steps on a copy of the routed ingress, changing one thing at a time, and read
the router's count at 30% of its first pass:

============================================================ =========== ===================
detailed route in a new session, on the routed ingress        guides      violations at 30%
============================================================ =========== ===================
unchanged database                                            284,105     247
unchanged database, extracted in the same session             284,105     488,629
two nets changed, every other net's guides cleared            168         309
first attempt, on the bank (extracted in the same session)    123,067     183,375
============================================================ =========== ===================

OpenRCX rewrites every routed wire of the database as it extracts. On the ingress the wires and
vias came back identical, but all 52,618 patch shapes of 14,556 nets were gone. The router then
saw a layout full of violations that it had not left and ripped up nets all over the die. The
first attempt's count is of that kind, and we take this as the cause of its broken nets. So the
stage extracts in a session of its own (it calls
OpenROAD again on its own script) and only reads the SPEF.

The database also keeps the global route's guides of every net, and the router takes every net
that has guides, so each pass visits the whole die whatever changed: about 16 minutes a pass on
the ingress and 6 on the bank, under the machine's load. Clearing the guides of untouched nets
does not shorten a pass, and it is harmful. Read back in a new session, a routed layout shows
the router a few hundred violations that it did not report when it routed it (247 on the
unchanged ingress above), and to clear them it must move untouched nets. Without guides it
cannot: on the bank it went from 242 to 118 violations and left nets without wires. With the
guides kept it went 291, 134, 125, 5. The stage therefore keeps every guide, destroys the wires
and guides of the changed nets only, and lets the incremental global route give those new ones.
A changed net whose pins all lie in one or two routing cells gets no guide from it, such as a
hold buffer between two flops of a scan chain, and gets guides on M1 to M3 over its pins. A Vt
swap keeps a cell's footprint and pins, so such a cell is neither legalized nor rerouted.

The fill is taken out for the legalizer and put back where it stood, except where a new or
resized cell now stands. The holes beside those cells are filled with fill of the Vt of the cell
on their left. ``filler_placement`` would fill over fill that is already placed.

The stage
---------

1. In a session of its own: read the routed database, extract it, write the SPEF.
2. Read the routed database, both corners and the SPEF, then the SDC of the functional mode.
3. Record every cell's master and place and every net's pins. Take out the fill, keeping its
   places, and start the incremental global route.
4. Where the level asks for it (the ingress), take out the reset's buffers that feed only other
   buffers, and turn the registers of outputs that miss setup to SLVT.
5. ``repair_design`` with 5% in hand, ``repair_timing -setup`` with 5 ps and ``repair_timing
   -hold`` with 4 ps at SS and FF without giving up setup.
6. Where hold misses at FF remain on loads with at least 24 ps of setup slack at SS (20 ps on
   the ingress), put a BUFx2 (SLVT) in front of those loads, in up to three passes.
7. Lock every cell that is neither new nor resized, legalize, and give the locked cells their
   status back.
8. Destroy the wires and guides of every net whose pins changed, end the incremental global
   route, and give local guides to the changed nets that it left without any.
9. Put the fill back, fill the holes, and write the database.
10. Route it in detail in a session of its own, for at most five passes. When the router stops
    with DRT-1231, the nets of the pins that it names lose their wires as well, and the route
    starts again from the same database, for at most three rounds. The stage fails if the
    router still stops, or stops with any other error.

The shift mode is not timed by the stage, so its hold misses stay as they were.

Bank
----

The routed bank of commit ``cf7516e`` (a copy of its ``13_droute.odb``),
then ``final.tcl`` on the result and ``signoff run signoff/sau_bank.toml -j 4 --only`` lvs,
timing and drc, each into its own folder (``build/signoff/eco-bank-lvs`` and so on).

================================ ================= ===================
figure                           routed bank       after the stage
================================ ================= ===================
setup SS (flow, extracted)       -49.2 ps          -49.3 ps
hold SS (flow, extracted)        -5.7 ps           +23.0 ps
hold FF (flow, extracted)        -0.9 ps           +7.3 ps
cells added / resized / Vt       .                 4 / 3 / 41 (0.37%)
nets rerouted                    .                 17, and 169 untouched nets moved by the
                                                   router
router violations                1                 5
sign-off lvs                     pass              pass (7 of 7)
sign-off drc                     pass              pass (3 of 3), 5 minutes
sign-off hold, function          -5.8 ps SS        met at SS, TT and FF
sign-off setup, function         -49.1 ps SS       -49.3 ps SS (``scan_in[1]``)
================================ ================= ===================

The setup miss is the scan input timed in function with the links' budget, which no repair can
reach, and the shift mode keeps its hold misses from ``rst_n`` (-7.3 ps at FF), since the stage
times only the functional mode. The clock pin slew at TT (63.7 ps on 5 pins) is the tree's and
unchanged. Of the five router violations, one is the short at data macro 4 that the routed bank
already had; the others are a second short at a pin of data macro 5 and three spacing
violations of the clock net ``delaynet_4_core_clk`` near (87.6, 35.7) um.

Ingress
-------

The routed ingress of commit ``e03df73`` (a copy of its build folder), timed with the
link hold budget of commit ``8c9e92e``. The stage's own figures, from its extraction before the repair
and its timing after it, before the reroute:

================================ ===================== =====================
figure                           routed ingress        after the repair
================================ ===================== =====================
setup SS                         -8.1 ps, TNS -44.6    -8.1 ps (``in_ready``)
hold SS                          -13.9 ps, TNS -71.1   .
hold FF                          -15.1 ps, TNS -1,960  -7.3 ps (``scan_in[3]``)
slew over 320 ps                 21 pins on 3 nets     0 (4 buffers)
in_* inputs short of hold at FF  419                   0
cells added / Vt                 .                     541 / 1 (2.47%)
nets rerouted                    .                     1,040 (37 with local guides)
================================ ===================== =====================

The 541 cells are 4 slew buffers, 266 hold buffers from ``repair_timing`` and 271 BUFx2 in front
of late loads (238 nets, then 32). ``repair_timing`` left every skid input where it was, 2 to 6
ps short, although each had 25 to 31 ps of setup at SS. The rebuffering of setup failed on every
path (RSZ-0075), since the new nets have no parasitics, so setup is repaired by sizing only and
the four reset flops' outputs (``in_ready``, ``ctl_flush_req``, ``rsp_valid``, ``upd3_valid``)
keep their -7 to -8 ps.

This run's detailed route counted 941 violations after its first pass and 621 after its second.
We stopped it there, so that the rebuilt ingress could use the machine, and judged the stage's
routing on the rebuild instead (``runs/ingress-close.rst``). Earlier runs of the same copy, with
every guide cleared, stayed at 210 spacing violations on M1 and about 355 on M2 through their
passes.

The rebuilt ingress
-------------------

In ``make ingress-final`` on the rebuilt ingress (``runs/ingress-close.rst``) the stage added
258 cells (1.2%), rerouted 526 nets and counted 776 and 552 router violations in two passes, most
of them the same spacing violations on M1 (175) and M2 (348). In the third pass the router
stopped with DRT-1231 on the D pin of ``g_bank[3].u_queue.g_slot[5].slot_bits[24]``, a flop that
the stage had not touched, so the stage wrote no database.

The stage now takes the pin from the error, destroys its net's wires and routes again from the
repaired database, for at most three rounds (``runs/ingress-eco.rst``). On the rebuilt ingress
each round got past the pin of the round before, and each third pass met a new one, so the
ingress routes two passes. The stage then ended: 1.31% of the cells changed, 561 nets rerouted,
803 and 554 router violations, and sign-off's LVS found 23 shorts among them.

Summary
-------

- The first attempt broke untouched nets because it extracted in the repair session. The stage
  extracts in a session of its own.
- On the bank the stage closed hold in function at every corner, kept LVS and the DRC deck
  clean, and left 5 router violations against 1.
- On the ingress the repair nearly closes hold (at FF from -9.8 ps on 500 endpoints to -4.9 ps
  on five on the rebuild), but its routing does not finish: a third pass stops with DRT-1231 on
  untouched pins, and two passes leave 23 shorts. Setup from ``rst_n`` fell to -41.2 ps at
  sign-off, because the hold repair buffered reset paths that it timed without wires.
- Each router pass visits the whole die, 6 minutes on the bank and 16 on the ingress here.
