Integration notes
=================

These notes are for the team that places the scatter-add update cache in the accelerator tile.
The ports and protocols are specified in *Interface of the scatter-add update cache*, the
floorplan, clocking and budgets in *Scatter-add update cache: specification*. Two revisions are
delivered, base and ECO, with the same outline, partitions, clocks and scan. They differ only in
the order of the north-edge pin groups and in the top's port budgets and wiring.

Neighbours
----------

- The network router drives ``in_*`` and takes ``rsp_*``. Both links are valid-ready.
  ``rsp_valid`` is low for at least one cycle after each response that the router takes.
- The memory-side atomic unit takes ``wb_*`` and returns ``wb_credit``. It must buffer
  ``WB_CREDITS`` sectors (default 4), apply each sector's masked words with its op (FP32 add
  with the interface's rules for op 0, integer add for op 1), and take the same reset as the
  unit. Sectors of one address can arrive more than once. They must be applied in arrival order.

Outline
-------

The unit is a rectangle of 368.32 x 188.73 um (69,513 um2, 1.95:1), long edge north. The
outline fixed at RTL freeze, 368.32 x 190.62 um from the partitions at 52% utilization and 12 um
channels, shrank with the rebuilt bank (176 x 49.14 um). The specification's limits hold the
outline to at most 70,900 um2 and an aspect ratio from 1.8 to 2.2 in both revisions; the top's
sign-off of the present build passes both (run record *The top on the split-leaf bank*). Inside,
two rows of two banks lie under a band that holds the ingress (west) and the top's own logic
(east), with a 12 um strip under the north edge for the pins' escape.

Clock and reset
---------------

- One clock, ``clk``, at 850 MHz in function (``core_clk``, 1.176 ns) and 100 MHz in scan shift
  (``scan_clk``, 10 ns), entering on the south edge. The unit's own trees balance its partitions
  against their insertion delay. The tile sees one clock pin, with the insertion delay given in
  the delivered Liberty views.
- ``rst_n`` is asynchronous and must stay low for at least 8 cycles of a running ``clk``. The
  unit needs about 40 cycles after ``rst_n`` rises before it takes updates at full rate.
- ``test_mode`` is 0 in function. It bypasses the reset synchronizer for scan.

Scan
----

Full scan in 16 chains from ``scan_in[k]`` to ``scan_out[k]``, shifted at 100 MHz with
``scan_en`` and ``test_mode`` at 1. Chains 0 to 7 are the banks' (two each), 8 to 11 the
ingress's and 12 to 15 the top's own flops, 936 to 1,265 flops a chain (*Design for test*). The
two stages of the reset synchronizer are outside every chain. The chains invert, so a chain of
odd length returns the complement of its input.

Pins
----

North edge, west to east, each group at a uniform pitch of about 0.2 um on M5 and M7, in the
router's order inside each group:

============ ============================== ==============================
revision      order                          file in the hand-off
============ ============================== ==============================
base          ``in_*`` (258), ``rsp_*``      ``pin_order.txt`` of
              (66), ``wb_*`` (562)           ``base/sau_top``
ECO           ``wb_*`` (562), ``in_*``       ``pin_order.txt`` of
              (258), ``rsp_*`` (66)          ``eco/sau_top``
============ ============================== ==============================

The pin order files are written by ``flow/sau_top/pin_order.py`` (``make top-pin-order``) and
committed as ``flow/sau_top/pin_order.base.txt`` and ``pin_order.eco.txt``. The south edge holds
``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]`` in both
revisions. Signals route on M1 to M7.

Port budgets
------------

=============================== ============ ============
ports                            base         ECO revision
=============================== ============ ============
``in_valid``, ``in_data``        470 ps in    610 ps in
``in_ready``                     420 ps out   420 ps out
``rsp_valid``, ``rsp_data``      470 ps out   530 ps out
``rsp_ready``                    420 ps in    420 ps in
``wb_*`` outputs                 470 ps out   590 ps out
``wb_credit``                    420 ps in    420 ps in
=============================== ============ ============

The budgets count from the mean arrival of the clock at the unit's port registers, and each
revision's function SDC states them (``constraints/sau_top.func.sdc`` and
``constraints/sau_top.eco.func.sdc``).

The partitions serve both revisions unchanged. Every partition port leaves or enters a register
at the pin, and each partition's SDC gives the outside 1,000 ps of the 1,176 ps period
(*Scatter-add update cache: specification*, port registers). The ECO moves only the top's share:

================================ ================ ================== ==================
path                              outside budget   top's share, base  top's share, ECO
================================ ================ ================== ==================
``in_*`` to ingress register      1,000 ps         530 ps             390 ps
ingress register to ``rsp_*``     1,000 ps         530 ps             470 ps
egress register to ``wb_*``       the top's own    706 ps             586 ps
================================ ================ ================== ==================

The top's share is what is left for its wire and repeaters once the port budget is taken, with
the 35 ps setup uncertainty still to come out of it. So the ingress's budgets cover both
revisions as long as the top's path between its pins and the ingress's fits in the column for
its revision, and the flat timing of each revision checks that sum across the boundary. The
banks' ports face only the top's own logic and the ingress, which the ECO does not move.

Power
-----

M8 and M9 carry the power mesh. The chip's bumps feed the M9 straps, each rail's bumps on a 50 um
grid with the VSS grid offset by half a pitch, modelled in sign-off as points every 2 um along
the strap under each 16 um pad (32 VDD and 21 VSS bumps on the base outline). The static drop is
split as 2.4% at the top and 0.6% in each partition.

Delivered views
---------------

``make handoff`` builds, into ``build/handoff/base`` and ``build/handoff/eco``, for each level
(``sau_bank``, ``sau_ingress``, ``sau_top``): the routed database, the GDS, the LEF, Liberty at
the slow, typical and fast corners, the final netlist, SPEF under each corner's name, the SDC of
both modes, and for the top the pin order. The kit's extraction rules hold one RC model, so the
three SPEF files of a level are one extraction.

Each delivered SDC is written by ``flow/scripts/handoff_sdc.tcl`` from the level's constraint
source in ``constraints/`` on its final layout and extraction, with the slow, typical and fast
corners loaded. It sources no file: every port delay names as its reference pin the clock pin of
the register that lies nearest the mean clock arrival at all three corners, which the source
picks when it is read on the layout. The sign-off picks that register one corner at a time, so
the two can name different registers. The port drivers are part of the file.
``make handoff-check`` copies the package to a folder outside the checkout and loads each SDC
there in a fresh timing session with the level's delivered netlist and SPEF, and for the top the
partitions' delivered Liberty views, at the slow corner. The register files have a typical timing view
only, so figures that depend on them are estimates.
